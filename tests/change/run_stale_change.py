#!/usr/bin/env python3
"""The register diff must reject a change that leaves out a register whose next state differs."""
import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("diff", nargs=argparse.REMAINDER, help="-- the diff's command line without --change and -o")
    args = parser.parse_args()
    command = [word for word in args.diff if word != "--"]
    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)

    text = Path(args.change).read_text()
    stale, count = re.subn(r'"u_apb_regs\.irq", ', "", text)
    if count != 1:
        sys.exit("stale change: the change names no u_apb_regs.irq to drop")
    (scratch / "stale.py").write_text(stale)

    failures = 0
    for name, change, expect in (("the change as written", args.change, 0),
                                 ("the change without irq", str(scratch / "stale.py"), 1)):
        result = subprocess.run(command + ["--change", change, "-o", str(scratch / "registers.tsv")],
                                capture_output=True, text=True)
        said = [line for line in result.stdout.splitlines() if "FAIL" in line or "those that" in line]
        ok = result.returncode == expect and (expect == 0 or any("u_apb_regs.irq " in line for line in said))
        failures += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {name}: exit {result.returncode}, expected {expect}")
        for line in said[:3]:
            print(f"     {line.strip()}")
    print(f"stale change: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
