#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
STRAP = re.compile(r"^(\s*)(\+ ROUTED|NEW) met5 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)\s*$")

parser = argparse.ArgumentParser(description="Narrows a met5 strap of the routed DEF next to its west feed point and "
                                             "checks that make grid-current fails on that strap and passes on the "
                                             "original.")
parser.add_argument("--def", dest="design", default="build/final/peppermint_rx.def")
parser.add_argument("--build", default="build/power/current_faults")
parser.add_argument("--net", default="VSS")
parser.add_argument("--length", type=float, default=2.0, help="length of the narrowed piece from the feed, um")
# at 0.05 um the narrowed strap still held the current of release 1.2's lower power
parser.add_argument("--width", type=float, default=0.03, help="width of the narrowed piece, um")
arguments = parser.parse_args()

build = ROOT / arguments.build
build.mkdir(parents=True, exist_ok=True)
design = ROOT / arguments.design


def straps(path, net):
    """Line numbers and centre lines of the net's met5 straps, and the die's height in DEF units."""
    found = []
    height = None
    special = False
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream):
            if line.startswith("DIEAREA"):
                height = max(int(value) for value in re.findall(r"\( -?\d+ (-?\d+) \)", line))
            elif line.startswith("SPECIALNETS"):
                special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif special and line.lstrip().startswith("- "):
                current = line.split()[1]
            elif special and current == net:
                match = STRAP.match(line)
                if match and match.group(5) == match.group(7):
                    found.append((number, int(match.group(5))))
    if not found or height is None:
        sys.exit(f"no met5 strap of {net} or no DIEAREA in {path}")
    return found, height


def make(def_file, database, name):
    folder = build / name
    command = ["make", "-s", "-C", str(ROOT), "grid-current", f"GRID_DEF={def_file}", f"GRID_DB={database}",
               f"GRID_NETS={arguments.net}", f"GRID_OUT={folder}"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# the strap nearest the middle of the die, which carries about the most current at its feeds
found, height = straps(design, arguments.net)
number, line = min(found, key=lambda strap: abs(strap[1] - height / 2))
units = 1000
length = round(arguments.length * units)
narrow = round(arguments.width * units)

# split it into a narrow piece at the west feed and the rest at full width
copy = build / "narrow.def"
with open(design) as reading, open(copy, "w") as writing:
    for index, text in enumerate(reading):
        if index == number:
            indent, keyword, width, x0, y0, x1, y1 = STRAP.match(text).groups()
            start, end = sorted([int(x0), int(x1)])
            before = text.strip()
            text = (f"{indent}{keyword} met5 {narrow} + SHAPE STRIPE ( {start} {y0} ) ( {start + length} {y0} )\n"
                    f"{indent}NEW met5 {width} + SHAPE STRIPE ( {start + length} {y0} ) ( {end} {y0} )\n")
            after = " / ".join(piece.strip() for piece in text.splitlines())
        writing.write(text)
print(f"edit: {before} -> {after}")

failed = 0

# the intact layout must pass
status, output = make(design, "", "intact")
intact = status == 0
failed += not intact
print(f"intact: {'pass' if intact else 'FAIL'}, make exit {status}")
for text in output.splitlines():
    if text.startswith(("worst met5", "via4 at a feed", "PASS", "FAIL", "grid_current:")):
        print(f"    {text}")

# the narrowed copy must fail on that strap
status, output = make(copy, "", "narrow")
copy.unlink()
place = f"{arguments.net} strap at y = {line / units:.3f}"
over = [text for text in output.splitlines() if text.strip().startswith("met5 strap") and place in text]
caught = status != 0 and "FAIL:" in output and bool(over)
failed += not caught
print(f"narrow {arguments.net} met5 strap at y = {line / units:.3f} um: {'pass' if caught else 'FAIL'}, make exit {status}")
for text in output.splitlines():
    if text.startswith(("worst met5", "FAIL", "  ", "grid_current:")):
        print(f"    {text.strip()}")

print(f"{2 - failed} passed, {failed} failed")
sys.exit(1 if failed else 0)
