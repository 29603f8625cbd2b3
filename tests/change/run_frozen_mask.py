#!/usr/bin/env python3
"""Shows that the GDS layer comparison rejects a shape added to the frozen met5 mask."""
import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
COMPARE = ROOT / "scripts" / "gds_layers.py"
FROZEN = ["--frozen", "via4", "--frozen", "met5"]


def edited_copy(source, target, edit):
    layout = db.Layout()
    layout.read(str(source))
    top = layout.top_cell()
    note = edit(layout, top)
    layout.write(str(target))
    return note


def add_box(layer):
    # a 2 x 2 um square in the middle of the die, in the top cell
    def edit(layout, top):
        box = top.bbox().center()
        square = db.Box(box.x, box.y, box.x + 2000, box.y + 2000)
        top.shapes(layout.layer(layer, 20)).insert(square)
        return f"added {square} on {layer}/20"
    return edit


def move_cell(layout, top):
    # the first placed library cell goes one site east
    for instance in top.each_inst():
        name = layout.cell(instance.cell_index).name
        if not name.startswith("VIA_"):
            instance.transform(db.Trans(460, 0))
            return f"moved {name} 0.46 um east"
    sys.exit("no library cell in the top cell")


def compare(start, patched):
    command = [sys.executable, str(COMPARE), "--start", str(start), "--patched", str(patched), *FROZEN]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="a routed layout")
    parser.add_argument("--scratch", required=True)
    args = parser.parse_args()
    scratch = Path(args.scratch)
    if scratch.exists():
        shutil.rmtree(scratch)
    scratch.mkdir(parents=True)
    start = Path(args.gds)
    outcomes = []

    def judge(name, status, output, passed):
        outcomes.append(passed)
        print(f"{'ok  ' if passed else 'MISS'} {name}: exit {status}")
        shown = [line for line in output.splitlines() if re.match(r"(met1|met5)\t|changed masks|FAIL|gds layers", line)]
        for line in (shown if passed else output.splitlines()[-30:]):
            print(f"     {line}")

    status, output = compare(start, start)
    judge("layout against itself", status, output, status == 0 and "changed masks: none" in output)

    cases = [("extra met1 shape", add_box(68), "met1.gds", 0, "changed masks: met1\n"),
             ("extra met5 shape", add_box(72), "met5.gds", 1, "FAIL frozen layer met5 (72/20) changed: "),
             ("cell moved", move_cell, "moved_cell.gds", 1, "FAIL instance of ")]
    for name, edit, file_name, expected_status, expected in cases:
        copy = scratch / file_name
        print(f"     {edited_copy(start, copy, edit)}")
        status, output = compare(start, copy)
        judge(name, status, output, status == expected_status and expected in output)
        copy.unlink()

    print(f"{sum(outcomes)} passed, {len(outcomes) - sum(outcomes)} failed")
    return 0 if all(outcomes) else 1


if __name__ == "__main__":
    sys.exit(main())
