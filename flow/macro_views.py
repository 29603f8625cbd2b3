#!/usr/bin/env python3
"""Run-time copies of the SRAM macros' Liberty and LEF views for the flow.

The Liberty copy drops the 0.04 ns max_transition of the address and mask pins, which no cell meets and which
stops timing repair at the slow corner; the SDC holds those pins to a limit of its own. The LEF copy gives each
input pin an ANTENNAGATEAREA, which the kit's LEF lacks, so that the router protects the nets into the macros.
"""
import re
import sys
from pathlib import Path

GATE_AREA = "0.06"


def liberty(text):
    return re.sub(r"\n\s*max_transition\s*:\s*0\.04\s*;", "", text)


def lef(text):
    def pin(match):
        body = match.group(0)
        if "DIRECTION INPUT" not in body or "ANTENNAGATEAREA" in body:
            return body
        return re.sub(r"(DIRECTION INPUT ;)", rf"\1\n      ANTENNAGATEAREA {GATE_AREA} ;", body, count=1)
    return re.sub(r"PIN (\S+)\n.*?END \1\n", pin, text, flags=re.S)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: macro_views.py SOURCE COPY")
    source, copy = Path(sys.argv[1]), Path(sys.argv[2])
    text = source.read_text()
    if source.suffix == ".lib":
        result = liberty(text)
        if "max_transition       : 0.04" in result or result == text:
            sys.exit(f"{source}: the 0.04 ns limit was not found or not removed")
    elif source.suffix == ".lef":
        result = lef(text)
        if result.count("ANTENNAGATEAREA") < text.count("DIRECTION INPUT"):
            sys.exit(f"{source}: not every input pin got an antenna area")
    else:
        sys.exit(f"{source}: neither Liberty nor LEF")
    copy.parent.mkdir(parents=True, exist_ok=True)
    copy.write_text(result)


if __name__ == "__main__":
    main()
