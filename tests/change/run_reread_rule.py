#!/usr/bin/env python3
"""The spare map must refuse to move a reader whose fan-out reaches registers of the change and others."""
import argparse
import re
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("map", nargs=argparse.REMAINDER, help="-- the map's command line without --change")
    args = parser.parse_args()
    command = [word for word in args.map if word != "--"]
    scratch = Path(args.scratch)
    scratch.mkdir(parents=True, exist_ok=True)

    # the pop command's reader of PENDING != 0 reaches the read pointer and more
    text = Path(args.change).read_text()
    mixed, count = re.subn(r'(REREAD = \[\("pending_nonzero", "frame_status", )\[.*?\]\)\]',
                           r'\1["u_apb_regs.irq", "u_frame_ctrl.read_pointer[0]"])]', text)
    if count != 1:
        sys.exit("reread rule: the change has no REREAD of pending_nonzero to alter")
    (scratch / "mixed.py").write_text(mixed)

    result = subprocess.run(command + ["--change", str(scratch / "mixed.py")], capture_output=True, text=True)
    said = [line for line in (result.stdout + result.stderr).splitlines() if "FAIL" in line]
    ok = result.returncode == 1 and any("both registers of the change and others" in line for line in said)
    print(f"{'ok  ' if ok else 'FAIL'} a reader that reaches u_frame_ctrl.read_pointer[0] and others: "
          f"exit {result.returncode}, expected 1")
    for line in said[:2]:
        print(f"     {line.strip()[:200]}")
    print(f"reread rule: {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
