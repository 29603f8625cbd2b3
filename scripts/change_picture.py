#!/usr/bin/env python3
"""Draws a metal-only change: the wires of the changed nets over the macros and the spare groups."""
import argparse
import re
import sys
from pathlib import Path

import numpy as np

from spare_map import COMPONENT, write_png

BACKGROUND = (255, 255, 255)
MACRO = (205, 205, 205)
SPARE = (240, 170, 170)
USED = (190, 20, 20)
WIRE = (30, 70, 200)
OUTLINE = (0, 0, 0)
POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


def wires(text, nets):
    """Segments of the listed nets, in DEF units, from their routing statements."""
    found = []
    body = text[text.index("\nNETS "):text.index("\nEND NETS")]
    for entry in body.split(";"):
        match = re.match(r"\s*- (\S+)", entry)
        if not match or match.group(1) not in nets:
            continue
        for statement in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            x = y = None
            points = []
            for px, py in POINT.findall(statement):
                if px.lstrip("-").isdigit() or px == "*":
                    x = int(px) if px != "*" else x
                    y = int(py) if py != "*" else y
                    points.append((x, y))
            found += list(zip(points, points[1:]))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True, help="LEF files for the macro sizes")
    parser.add_argument("--nets", required=True, help="the change list")
    parser.add_argument("--used", required=True, help="the table of spares used")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=700)
    args = parser.parse_args()

    sizes = {}
    for lef in args.lef:
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)",
                                              Path(lef).read_text(), re.M | re.S):
            sizes[name] = (float(width), float(height))
    nets = {line.strip() for line in Path(args.nets).read_text().splitlines()
            if line.strip() and not line.startswith("#")}
    used = set(re.findall(r"^   \* - ``(spare_\S+)``", Path(args.used).read_text(), re.M))
    text = Path(args.def_path).read_text()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [float(value) / units for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text,
                                                        re.M).groups()]

    scale = args.width / die[2]
    height = int(round(die[3] * scale))
    image = np.full((height, args.width, 3), BACKGROUND, dtype=np.uint8)

    def box(x0, y0, x1, y1, colour):
        left, right = int(min(x0, x1) * scale), max(int(min(x0, x1) * scale) + 1, int(max(x0, x1) * scale))
        top, bottom = height - int(max(y0, y1) * scale), height - int(min(y0, y1) * scale)
        image[max(top, 0):max(bottom, top + 1), max(left, 0):right] = colour

    spares = 0
    for name, master, x, y, _ in COMPONENT.findall(text):
        x, y = float(x) / units, float(y) / units
        if "sram" in master:
            box(x, y, x + sizes[master][0], y + sizes[master][1], MACRO)
        elif name.startswith("spare_"):
            box(x - 3, y - 3, x + 3, y + 3, SPARE)
    for name, master, x, y, _ in COMPONENT.findall(text):
        if name in used:
            x, y = float(x) / units, float(y) / units
            box(x - 5, y - 5, x + 5, y + 5, USED)
            spares += 1
    segments = wires(text, nets)
    for (x0, y0), (x1, y1) in segments:
        box(x0 / units - 0.8, y0 / units - 0.8, x1 / units + 0.8, y1 / units + 0.8, WIRE)
    for x0, y0, x1, y1 in ((die[0], die[1], die[2], die[1]), (die[0], die[3], die[2], die[3]),
                           (die[0], die[1], die[0], die[3]), (die[2], die[1], die[2], die[3])):
        box(x0, y0, x1 + 2 / scale, y1 + 2 / scale, OUTLINE)
    if spares != len(used) or not segments:
        print(f"change picture: FAIL, {spares} of {len(used)} spares found, {len(segments)} wire segments")
        return 1
    write_png(args.out, image, "scripts/change_picture.py")
    print(f"change picture: {spares} spares, {len(segments)} wire segments of {len(nets)} nets, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
