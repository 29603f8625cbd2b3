#!/usr/bin/env python3
"""Widens the die of a placed DEF by one site and checks that the floorplan check rejects the outline."""
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

SITE = 460


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="a placed DEF that passes the check")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the floorplan check's command")
    args = parser.parse_args()
    command = [word for word in args.check if word != "--"]
    if not command:
        sys.exit("no check command given")

    text = Path(args.design).read_text()
    edited, count = re.subn(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                            lambda m: f"DIEAREA ( {m[1]} {m[2]} ) ( {int(m[3]) + SITE} {m[4]} )", text, count=1)
    if count != 1:
        sys.exit(f"no DIEAREA in {args.design}")

    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "grown.def"
        bad.write_text(edited)
        result = subprocess.run(command + ["--def", str(bad)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    rejected = result.returncode == 1 and re.search(r"outline: die [\d.]+ x [\d.]+ um, fixed at", output)
    print("on the widened copy: " + (output.strip().splitlines()[-1] if output.strip() else "no output"))
    print(f"die one site wider: {'rejected' if rejected else 'NOT rejected (exit %d)' % result.returncode}")
    print(f"{1 if rejected else 0} passed, {0 if rejected else 1} failed")
    return 0 if rejected else 1


if __name__ == "__main__":
    sys.exit(main())
