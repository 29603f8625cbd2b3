#!/usr/bin/env python3
"""Turns one SRAM macro of a placed DEF by 90 degrees and checks that the floorplan check rejects it."""
import argparse
import re
import sys
from pathlib import Path

from edited_copy import check_command, rejected

EDIT = Path(__file__).with_name("rotated_macro.edit")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="a placed DEF that passes the check")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the floorplan check's command")
    args = parser.parse_args()
    command = check_command(args.check)

    instance, orientation = [line.split() for line in EDIT.read_text().splitlines()
                             if line.strip() and not line.startswith("#")][0]
    text = Path(args.design).read_text()
    pattern = rf"(- {re.escape(instance)} \S+ \+ \w+ \( -?\d+ -?\d+ \) )(\w+)"
    edited, count = re.subn(pattern, rf"\g<1>{orientation}", text)
    if count != 1:
        sys.exit(f"{instance} is not placed in {args.design}")

    return rejected(command, lambda path: ["--def", path or args.design], edited,
                    rf"macro {re.escape(instance)} is rotated", f"rotated macro {instance}")


if __name__ == "__main__":
    sys.exit(main())
