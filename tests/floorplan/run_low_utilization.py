#!/usr/bin/env python3
"""Drops the SRAM macros from a copy of the floorplan DEF and checks that the floorplan check rejects the
utilization that is left."""
import argparse
import re
import sys
from pathlib import Path

from edited_copy import check_command, rejected


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="design", required=True, help="a placed DEF that passes the check")
    parser.add_argument("--floorplan", required=True, help="the DEF at the floorplan")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the floorplan check's command")
    args = parser.parse_args()
    command = check_command(args.check)

    text = Path(args.floorplan).read_text()
    edited, count = re.subn(r"^\s*- \S+ sky130_sram_\S+ .*\n", "", text, flags=re.M)
    if count != 7:
        sys.exit(f"expected seven SRAM components in {args.floorplan}, found {count}")
    edited = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - count} ;", edited,
                    flags=re.M)

    return rejected(command, lambda path: ["--def", args.design, "--floorplan", path or args.floorplan], edited,
                    r"utilization: 0\.\d+ at the floorplan", "utilization without macros")


if __name__ == "__main__":
    sys.exit(main())
