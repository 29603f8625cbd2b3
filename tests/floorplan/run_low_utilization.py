#!/usr/bin/env python3
"""Drops the SRAM macros from a copy of the floorplan DEF and checks that the floorplan check rejects the
utilization that is left."""
import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="design", required=True, help="a placed DEF that passes the check")
    parser.add_argument("--floorplan", required=True, help="the DEF at the floorplan")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the floorplan check's command")
    args = parser.parse_args()
    command = [word for word in args.check if word != "--"]
    if not command:
        sys.exit("no check command given")

    text = Path(args.floorplan).read_text()
    edited, count = re.subn(r"^\s*- \S+ sky130_sram_\S+ .*\n", "", text, flags=re.M)
    if count != 7:
        sys.exit(f"expected seven SRAM components in {args.floorplan}, found {count}")
    edited = re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - count} ;", edited,
                    flags=re.M)

    with tempfile.TemporaryDirectory() as folder:
        bad = Path(folder) / "no_macros.def"
        bad.write_text(edited)
        result = subprocess.run(command + ["--def", args.design, "--floorplan", str(bad)], capture_output=True,
                                text=True)
    output = result.stdout + result.stderr
    rejected = result.returncode == 1 and re.search(r"FAIL utilization: 0\.\d+ at the floorplan", output)
    print("on the copy without macros: " + (output.strip().splitlines()[-1] if output.strip() else "no output"))
    print(f"utilization without macros: {'rejected' if rejected else 'NOT rejected (exit %d)' % result.returncode}")
    print(f"{1 if rejected else 0} passed, {0 if rejected else 1} failed")
    return 0 if rejected else 1


if __name__ == "__main__":
    sys.exit(main())
