#!/usr/bin/env python3
"""The incremental synthesis must fail its comparison with the full synthesis when a register of the diff is
left out, so that release 1.3's logic stands where the changed RTL built other logic."""
import argparse
import shlex
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--diff", required=True, help="the change's register diff")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--build", required=True, help="the incremental synthesis' command, without --diff and -o")
    parser.add_argument("--compare", required=True, help="the comparison's command, without --old and -o")
    parser.add_argument("--drop", default="u_apb_regs.irq", help="the register left out")
    args = parser.parse_args()
    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)

    lines = Path(args.diff).read_text().splitlines(keepends=True)
    partial = [line for line in lines if line.split("\t")[1:2] != [args.drop]]
    if len(partial) != len(lines) - 1:
        sys.exit(f"incremental partial: FAIL, {args.diff} lists no {args.drop} to leave out")
    (scratch / "partial.tsv").write_text("".join(partial))

    failures = 0
    for name, diff, expect in (("the diff as made", args.diff, 0),
                               (f"the diff without {args.drop}", str(scratch / "partial.tsv"), 1)):
        netlist = scratch / f"{'full' if expect == 0 else 'partial'}.v"
        built = subprocess.run(shlex.split(args.build) + ["--diff", diff, "-o", str(netlist)],
                               capture_output=True, text=True)
        if built.returncode != 0:
            print(f"FAIL {name}: the incremental synthesis stopped: {built.stdout.strip()} {built.stderr.strip()[-300:]}")
            failures += 1
            continue
        result = subprocess.run(shlex.split(args.compare) + ["--old", str(netlist), "-o", str(netlist) + ".tsv"],
                                capture_output=True, text=True)
        said = [line.strip() for line in result.stdout.splitlines() if line.startswith("  ") or "FAIL" in line]
        ok = result.returncode == expect and (expect == 0 or any(args.drop + " " in line for line in said))
        failures += not ok
        print(f"{'ok  ' if ok else 'FAIL'} {name}: comparison exit {result.returncode}, expected {expect}")
        for line in said[:3]:
            print(f"     {line}")
    print(f"incremental partial: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
