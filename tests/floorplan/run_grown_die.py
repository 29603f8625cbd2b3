#!/usr/bin/env python3
"""Widens the die of a placed DEF by one site and checks that the floorplan check rejects the outline."""
import argparse
import re
import sys
from pathlib import Path

from edited_copy import check_command, rejected

SITE = 460


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="a placed DEF that passes the check")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the floorplan check's command")
    args = parser.parse_args()
    command = check_command(args.check)

    text = Path(args.design).read_text()
    edited, count = re.subn(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            lambda m: f"DIEAREA ( {m[1]} {m[2]} ) ( {int(m[3]) + SITE} {m[4]} )", text, count=1)
    if count != 1:
        sys.exit(f"no DIEAREA in {args.design}")

    return rejected(command, lambda path: ["--def", path or args.design], edited,
                    r"outline: die [\d.]+ x [\d.]+ um, fixed at", "die one site wider")


if __name__ == "__main__":
    sys.exit(main())
