#!/usr/bin/env python3
"""Swaps two neighbouring pins of an edge in a placed DEF and checks that the floorplan check rejects the order."""
import argparse
import re
import sys
from pathlib import Path

from edited_copy import check_command, rejected

PINS = ("adc_i[4]", "adc_i[5]")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="a placed DEF that passes the check")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the floorplan check's command")
    args = parser.parse_args()
    command = check_command(args.check)

    text = Path(args.design).read_text()
    places = {}
    for pin in PINS:
        found = re.findall(rf"- {re.escape(pin)} \+ NET [^;]*?\+ PLACED \( (-?\d+ -?\d+) \)", text)
        if len(found) != 1:
            sys.exit(f"pin {pin} is not placed in {args.design}")
        places[pin] = found[0]
    first, second = PINS
    swapped = {first: places[second], second: places[first]}
    edited = re.sub(rf"(- ({re.escape(first)}|{re.escape(second)}) \+ NET [^;]*?\+ PLACED \( )(-?\d+ -?\d+)",
                    lambda match: match[1] + swapped[match[2]], text)

    return rejected(command, lambda path: ["--def", path or args.design], edited,
                    r"pins of the \w+ edge leave release 1\.2's order", f"{first} and {second} swapped")


if __name__ == "__main__":
    sys.exit(main())
