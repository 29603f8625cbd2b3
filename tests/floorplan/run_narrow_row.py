#!/usr/bin/env python3
"""Puts a placement row back into the channel between two ring banks of a placed DEF, where the channel is
narrower than a met4 strap pitch, and checks that the floorplan check rejects it."""
import argparse
import math
import re
import sys
from pathlib import Path

from edited_copy import check_command, option, rejected

MACROS = ("u_ring0.u_macro", "u_ring1.u_macro")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="design", required=True, help="a placed DEF that passes the check")
    parser.add_argument("check", nargs=argparse.REMAINDER, help="-- and the floorplan check's command")
    args = parser.parse_args()
    command = check_command(args.check)

    settings = Path(option(command, "--settings")[0]).read_text()
    halo = float(re.search(r"^set macro_halo (\S+)", settings, re.M)[1])
    pitch = float(re.search(r"^set met4_pitch (\S+)", settings, re.M)[1])
    sizes = {}
    for lef in option(command, "--lef"):
        for name, width, height in re.findall(r"^MACRO (\S+)\s.*?^\s*SIZE (\S+) BY (\S+) ;", Path(lef).read_text(),
                                              re.M | re.S):
            sizes[name] = (float(width), float(height))

    text = Path(args.design).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    boxes = []
    for instance in MACROS:
        found = re.search(rf"- {re.escape(instance)} (\S+) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text)
        if not found or found[1] not in sizes or found[4] not in ("N", "FS"):
            sys.exit(f"{instance} is not placed upright in {args.design}, or its LEF is not given")
        x, y = int(found[2]) / units, int(found[3]) / units
        boxes.append((x, y, x + sizes[found[1]][0], y + sizes[found[1]][1]))
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO \d+ BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        sys.exit(f"no rows in {args.design}")

    # one site row within both macros' height, a halo clear of each
    site, core_x = int(rows[0][4]), min(int(row[1]) for row in rows)
    low, high = max(box[1] for box in boxes) * units, min(box[3] for box in boxes) * units
    heights = sorted({(int(row[2]), row[3]) for row in rows if low <= int(row[2]) <= high - 2720})
    if not heights:
        sys.exit("no row height between the macros")
    y, orientation = heights[len(heights) // 2]
    start = core_x + math.ceil((round((boxes[0][2] + halo) * units) - core_x) / site) * site
    count = (round((boxes[1][0] - halo) * units) - start) // site
    if count < 1 or count * site >= pitch * units:
        sys.exit(f"the channel between {' and '.join(MACROS)} leaves {count * site / units:.2f} um for rows, "
                 f"not a narrow channel")
    row = f"ROW ROW_channel {rows[0][0]} {start} {y} {orientation} DO {count} BY 1 STEP {site} 0 ;\n"
    last = list(re.finditer(r"^ROW .*\n", text, re.M))[-1]
    edited = text[:last.end()] + row + text[last.end():]
    print(f"row in the channel: {row.strip()}")

    return rejected(command, lambda path: ["--def", path or args.design], edited,
                    r"rows narrower than the met4 strap pitch", "row in a narrow channel")


if __name__ == "__main__":
    sys.exit(main())
