#!/usr/bin/env python3
"""Puts a placement row back into the channel between the core's west edge and the energy RAM of a placed DEF,
where the channel is narrower than a met4 strap pitch, and checks that the floorplan check rejects it."""
import argparse
import math
import re
import sys
from pathlib import Path

from edited_copy import check_command, option, rejected

MACRO = "u_energy_ram.u_macro"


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
    found = re.search(rf"- {re.escape(MACRO)} (\S+) \+ \w+ \( (-?\d+) (-?\d+) \) (\w+)", text)
    if not found or found[1] not in sizes or found[4] not in ("N", "FS"):
        sys.exit(f"{MACRO} is not placed upright in {args.design}, or its LEF is not given")
    x, y = int(found[2]) / units, int(found[3]) / units
    box = (x, y, x + sizes[found[1]][0], y + sizes[found[1]][1])
    rows = re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO \d+ BY 1 STEP (\d+) 0 ;", text, re.M)
    if not rows:
        sys.exit(f"no rows in {args.design}")

    # one site row within the macro's height, from the core edge to a halo clear of the macro
    site, core_x = int(rows[0][4]), min(int(row[1]) for row in rows)
    low, high = box[1] * units, box[3] * units
    heights = sorted({(int(row[2]), row[3]) for row in rows if low <= int(row[2]) <= high - 2720})
    if not heights:
        sys.exit(f"no row height beside {MACRO}")
    y, orientation = heights[len(heights) // 2]
    start = core_x
    count = (round((box[0] - halo) * units) - start) // site
    if count < 1 or count * site >= pitch * units:
        sys.exit(f"the channel west of {MACRO} leaves {count * site / units:.2f} um for rows, not a narrow channel")
    row = f"ROW ROW_channel {rows[0][0]} {start} {y} {orientation} DO {count} BY 1 STEP {site} 0 ;\n"
    last = list(re.finditer(r"^ROW .*\n", text, re.M))[-1]
    edited = text[:last.end()] + row + text[last.end():]
    print(f"row in the channel: {row.strip()}")

    return rejected(command, lambda path: ["--def", path or args.design], edited,
                    r"rows narrower than the met4 strap pitch", "row in a narrow channel")


if __name__ == "__main__":
    sys.exit(main())
