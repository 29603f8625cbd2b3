#!/usr/bin/env python3
"""Streams the final DEF to GDS with the kit's cell and SRAM layouts in place of their LEF views."""
import argparse
import sys
from pathlib import Path

import klayout.db as db

METAL_LAYERS = (68, 69, 70, 71, 72)
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lyt", required=True, help="the platform's KLayout technology file")
    parser.add_argument("--lef", action="append", required=True, help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", required=True, help="layouts of the cells and macros")
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in [args.design, args.lyt, *args.lef, *args.gds]:
        if not Path(path).is_file():
            sys.exit(f"gds: {path} not found")

    # The platform's layer map and reader settings are kept, and its LEF paths, which count from the DEF's
    # folder, are replaced.
    technology = db.Technology.technology_from_xml(Path(args.lyt).read_text())
    options = technology.load_layout_options
    config = options.lefdef_config
    config.lef_files = [str(Path(path).resolve()) for path in args.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [str(Path(path).resolve()) for path in args.gds]
    # the SRAM LEFs name no FOREIGN cell, so every macro is taken from the layouts
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(args.design, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"gds: no cell {args.top} in {args.design}")

    # every placed cell must have come with its layout
    empty = sorted({layout.cell(index).name for index in top.each_child_cell()
                    if layout.cell(index).is_empty() or layout.cell(index).is_ghost_cell()})
    if empty:
        sys.exit(f"gds: {len(empty)} cells have no layout, such as {', '.join(empty[:5])}")
    vias = [cell for cell in layout.each_cell() if cell.name.startswith("VIA_")]
    if not vias:
        sys.exit("gds: no via cells were made, so the wires would be unconnected")

    # The top cell's pins are copied to drawing metal, or wires from the level above can stop short of them.
    copied = 0
    for number in METAL_LAYERS:
        pins = layout.find_layer(number, PIN_DATATYPE)
        if pins is None:
            continue
        drawing = layout.layer(number, DRAWING_DATATYPE)
        for shape in top.shapes(pins).each():
            top.shapes(drawing).insert(shape)
            copied += 1
    if not copied:
        sys.exit("gds: the top cell has no pin shapes")

    layout.write(args.out)
    print(f"gds: {args.out}, {len(list(top.each_child_cell()))} cells under {args.top}, "
          f"{len(vias)} via cells, {copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
