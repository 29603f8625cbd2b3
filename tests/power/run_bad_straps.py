#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STRAP = re.compile(r"^(\s*(?:\+ ROUTED|NEW) met5 \d+ \+ SHAPE STRIPE \( )(\d+) (\d+)( \) \( )(\d+) (\d+)( \).*)$")

parser = argparse.ArgumentParser(description="Edits one met5 strap of the routed DEF at a time and checks that "
                                             "make power-sources fails on each copy and passes on the original.")
parser.add_argument("--def", dest="design", default="build/final/peppermint_rx.def")
parser.add_argument("--build", default="build/power/faults")
arguments = parser.parse_args()


def edit(source, target, net, change):
    """Copies the DEF and applies change to the first met5 strap of net; returns the strap's old and new text."""
    special = False
    current = None
    found = None
    with open(source) as reading, open(target, "w") as writing:
        for line in reading:
            if line.startswith("SPECIALNETS"):
                special = True
            elif line.startswith("END SPECIALNETS"):
                special = False
            elif special and line.lstrip().startswith("- "):
                current = line.split()[1]
            match = STRAP.match(line) if special and current == net and found is None else None
            if match:
                found = (line.strip(), change(match))
                line = found[1] + "\n" if found[1] else ""
            writing.write(line)
    if found is None:
        sys.exit(f"no met5 strap of {net} in {source}")
    return found


def moved(match):
    head, x0, y0, middle, x1, y1, tail = match.groups()
    return f"{head}{x0} {int(y0) + 1360}{middle}{x1} {int(y1) + 1360}{tail}"


def missing(match):
    return None


def short(match):
    head, x0, y0, middle, x1, y1, tail = match.groups()
    return f"{head}{x0} {y0}{middle}{int(x1) - 20000} {y1}{tail}"


# name, net, edit, text that the failure must show
faults = [
    ("moved", "VDD", moved, "differs from the layout"),
    ("missing", "VSS", missing, "differs from the layout"),
    ("short", "VDD", short, "does not reach both edges"),
]

build = ROOT / arguments.build
build.mkdir(parents=True, exist_ok=True)
design = ROOT / arguments.design


def make(def_file, name):
    command = ["make", "-s", "-C", str(ROOT), "power-sources", f"SOURCES_DEF={def_file}",
               f"SOURCES_FRESH={build / name}.sources.toml"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


failed = 0

# the intact layout must pass
status, output = make(design, "intact")
intact = status == 0
failed += not intact
print(f"intact: {'pass' if intact else 'FAIL'}, make exit {status}")
if not intact:
    print(output)

# each edited copy must fail for its own reason
for name, net, change, says in faults:
    copy = build / f"{name}.def"
    before, after = edit(design, copy, net, change)
    status, output = make(copy, name)
    copy.unlink()
    caught = status != 0 and says in output
    failed += not caught
    print(f"{name} {net} strap: {'pass' if caught else 'FAIL'}, make exit {status}")
    print(f"    edit: {before} -> {after.strip() if after else '(removed)'}")
    lines = output.splitlines()
    for line in [line for line in lines if says in line] + [line for line in lines if line.startswith(("-    [", "+    ["))]:
        print(f"    {line}")

print(f"{len(faults) + 1 - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
