#!/usr/bin/env python3
import argparse
import re
import sys

LAYER = "met5"
NETS = ("VDD", "VSS")

parser = argparse.ArgumentParser(description="Feed points for the static IR analysis: both ends of every met5 strap "
                                             "of VDD and VSS, on the west and east edges of the die.")
parser.add_argument("def_file", help="routed DEF")
parser.add_argument("-o", "--output", required=True, help="TOML file to write")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"power_sources: {arguments.def_file}: {message}")


def point(text, previous):
    # DEF repeats an unchanged coordinate as *
    values = text.split()
    if len(values) != 2:
        fail(f"unreadable point ( {text} )")
    return tuple(previous[i] if value == "*" else int(value) for i, value in enumerate(values))


# read the die and the supply wires
units = None
die = None
straps = {net: [] for net in NETS}
in_special = False
net = None
try:
    stream = open(arguments.def_file)
except OSError as error:
    fail(error.strerror)
with stream:
    for line in stream:
        text = line.strip()
        if not in_special:
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                corners = [point(found, (0, 0)) for found in re.findall(r"\(([^)]*)\)", text)]
                die = (min(x for x, _ in corners), min(y for _, y in corners),
                       max(x for x, _ in corners), max(y for _, y in corners))
            elif text.startswith("SPECIALNETS"):
                in_special = True
            continue
        if text.startswith("END SPECIALNETS"):
            break
        if text.startswith("- "):
            net = text.split()[1]
        if net not in NETS:
            continue

        if re.search(rf"\b(RECT|POLYGON)\s+{LAYER}\b", text):
            fail(f"{net}: a {LAYER} rectangle or polygon, which this script does not read: {text}")

        # one wire per ROUTED or NEW; a single point is a via
        for piece in re.split(r"\b(?=ROUTED\b|NEW\b|FIXED\b|COVER\b)", text):
            match = re.match(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(\d+)\s+(.*)", piece)
            if not match or match.group(1) != LAYER:
                continue
            path = re.findall(r"\(([^)]*)\)", match.group(3))
            if len(path) == 1:
                continue
            if len(path) != 2:
                fail(f"{net}: {LAYER} wire with {len(path)} points: {text}")
            start = point(path[0], (0, 0))
            end = point(path[1], start)
            straps[net].append((start, end))

if units is None or die is None:
    fail("no UNITS or DIEAREA")
if not in_special:
    fail("no SPECIALNETS")

digits = len(str(units)) - 1


def microns(value):
    return f"{value / units:.{digits}f}"


# every strap must be horizontal and reach both edges
west, south, east, north = die
feeds = {}
for net in NETS:
    if not straps[net]:
        fail(f"{net} has no {LAYER} strap")
    rows = []
    for start, end in straps[net]:
        (x0, y0), (x1, y1) = sorted([start, end])
        if y0 != y1:
            fail(f"{net}: {LAYER} strap from {start} to {end} is not horizontal")
        if x0 != west or x1 != east:
            fail(f"{net}: {LAYER} strap at y = {microns(y0)} um runs from x = {microns(x0)} to {microns(x1)} um "
                 f"and does not reach both edges of the die")
        rows.append(y0)
    if len(set(rows)) != len(rows):
        fail(f"{net} has two {LAYER} straps on one centre line")
    feeds[net] = sorted(rows)

# write the table
lines = [
    "# Generated from the routed DEF by scripts/power_sources.py (make power-sources). Do not edit.",
    f"# Feed points at both ends of every {LAYER} strap, on the west and east edges, where the chip grid joins the block.",
    "",
    "[power.sources]",
]
for net in NETS:
    lines.append(f"{net} = [")
    for y in feeds[net]:
        for x in (west, east):
            lines.append(f'    ["{LAYER}", {microns(x)}, {microns(y)}],')
    lines.append("]")
with open(arguments.output, "w") as stream:
    stream.write("\n".join(lines) + "\n")
print(f"power_sources: {', '.join(f'{net} {2 * len(feeds[net])} feed points' for net in NETS)} in {arguments.output}")
