#!/usr/bin/env python3
"""Turns one SRAM macro of a placed DEF by 90 degrees and checks that the floorplan check rejects it."""
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path

EDIT = Path(__file__).with_name("rotated_macro.edit")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="design", required=True, help="a placed DEF that passes the check")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the floorplan check's command")
    args = parser.parse_args()
    command = [word for word in args.check if word != "--"]
    if not command:
        sys.exit("no check command given")

    instance, orientation = [line.split() for line in EDIT.read_text().splitlines()
                             if line.strip() and not line.startswith("#")][0]
    text = Path(args.design).read_text()
    pattern = rf"(- {re.escape(instance)} \S+ \+ \w+ \( -?\d+ -?\d+ \) )(\w+)"
    edited, count = re.subn(pattern, rf"\g<1>{orientation}", text)
    if count != 1:
        sys.exit(f"{instance} is not placed in {args.design}")

    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "rotated.def"
        bad.write_text(edited)
        result = subprocess.run(command + ["--def", str(bad)], capture_output=True, text=True)
    output = result.stdout + result.stderr
    rejected = result.returncode == 1 and re.search(rf"macro {re.escape(instance)} is rotated", output)
    print("on the rotated copy: " + (output.strip().splitlines()[-1] if output.strip() else "no output"))
    print(f"rotated macro {instance}: {'rejected' if rejected else 'NOT rejected (exit %d)' % result.returncode}")
    print(f"{1 if rejected else 0} passed, {0 if rejected else 1} failed")
    return 0 if rejected else 1


if __name__ == "__main__":
    sys.exit(main())
