#!/usr/bin/env python3
"""Lists the masks that differ between two GDS files of one block, from the top cell and its via cells."""
import argparse
import fnmatch
import sys
import time
from collections import Counter
from pathlib import Path

import klayout.db as db

METALS = {67: ("li1", "mcon"), 68: ("met1", "via"), 69: ("met2", "via2"), 70: ("met3", "via3"), 71: ("met4", "via4"),
          72: ("met5", None)}
THREADS = 4
TILE = 300.0
SHOWN = 10


def layer_name(layer, datatype):
    metal, cut = METALS.get(layer, (None, None))
    if metal and datatype == 20:
        return metal
    if metal and datatype == 16:
        return f"{metal}.pin"
    if metal and datatype == 5:
        return f"{metal}.label"
    if cut and datatype == 44:
        return cut
    return f"{layer}/{datatype}"


def load(path, top_name):
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            sys.exit(f"gds layers: no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            sys.exit(f"gds layers: {path} has {len(tops)} top cells, name one with --top")
        top = tops[0]
    return layout, top


def instances(layout, top, flatten):
    # library cells by name and placement; flattened cells only counted, their shapes join the top's
    placed = Counter()
    flattened = Counter()
    names = {index: layout.cell(index).name for index in top.each_child_cell()}
    flat = {index for index, name in names.items() if any(fnmatch.fnmatchcase(name, pattern) for pattern in flatten)}
    for instance in top.each_inst():
        index = instance.cell_index
        if index in flat:
            flattened[index] += 1
            continue
        name = names[index]
        array = (instance.a.to_s(), instance.b.to_s(), instance.na, instance.nb) if instance.is_regular_array() else ()
        placed[(name, instance.cplx_trans.to_s(), array)] += 1
    return placed, flattened


def shapes(layout, top, flattened, index):
    iterator = top.begin_shapes_rec(index)
    iterator.unselect_all_cells()
    iterator.select_cells([top.cell_index(), *flattened])
    return iterator


def shape_count(layout, top, flattened, index):
    return top.shapes(index).size() + sum(count * layout.cell(cell).shapes(index).size()
                                          for cell, count in flattened.items())


def texts(layout, top, flattened, index):
    found = Counter()
    iterator = shapes(layout, top, flattened, index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        shape = iterator.shape()
        if shape.is_text():
            text = shape.text.transformed(iterator.trans())
            found[(text.string, text.x, text.y)] += 1
        iterator.next()
    return found


def xor(start, patched, start_layer, patched_layer):
    # the two differences are taken in tiles on several threads, since one flat boolean on met1 takes 10 s
    processor = db.TilingProcessor()
    processor.threads = THREADS
    processor.tile_size(TILE, TILE)
    processor.input("before", shapes(*start, start_layer))
    processor.input("after", shapes(*patched, patched_layer))
    added, removed = db.Region(), db.Region()
    processor.output("added", added)
    processor.output("removed", removed)
    processor.queue("_output(added, after - before); _output(removed, before - after)")
    processor.execute("layer comparison")
    return added, removed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="the GDS that the change starts from")
    parser.add_argument("--patched", required=True, help="the changed GDS")
    parser.add_argument("--top", help="top cell, when a file holds more than one")
    parser.add_argument("--frozen", action="append", default=[],
                        help="a layer that must not change (met5 covers met5, met5.pin and met5.label, or 72/20)")
    parser.add_argument("--flatten", action="append", default=["VIA_*"],
                        help="cells whose shapes are compared with the top cell's (default VIA_*)")
    parser.add_argument("--rst", help="write the table as a reStructuredText list-table")
    args = parser.parse_args()
    began = time.time()

    for path in (args.start, args.patched):
        if not Path(path).is_file():
            sys.exit(f"gds layers: {path} not found")
    start_layout, start_top = load(args.start, args.top)
    patched_layout, patched_top = load(args.patched, args.top)
    faults = []
    if start_top.name != patched_top.name:
        faults.append(f"top cell {start_top.name} became {patched_top.name}")
    if abs(start_layout.dbu - patched_layout.dbu) > 1e-12:
        sys.exit(f"gds layers: database units differ ({start_layout.dbu} and {patched_layout.dbu})")

    # cell instances
    start_placed, start_flattened = instances(start_layout, start_top, args.flatten)
    patched_placed, patched_flattened = instances(patched_layout, patched_top, args.flatten)
    if not start_flattened:
        sys.exit(f"gds layers: no cell of {args.start} matches {' '.join(args.flatten)}, so the vias would be missed")
    gone = start_placed - patched_placed
    new = patched_placed - start_placed
    for (name, placement, array), count in list(gone.items())[:SHOWN]:
        faults.append(f"instance of {name} at {placement} removed" + (f" ({count} times)" if count > 1 else ""))
    for (name, placement, array), count in list(new.items())[:SHOWN]:
        faults.append(f"instance of {name} at {placement} added" + (f" ({count} times)" if count > 1 else ""))
    if len(gone) + len(new) > SHOWN * 2:
        faults.append(f"... {sum(gone.values()) + sum(new.values())} instance differences in all")

    # library cell outlines
    start_cells = {start_layout.cell(index).name: start_layout.cell(index).bbox().to_s()
                   for index in start_top.each_child_cell() if index not in start_flattened}
    patched_cells = {patched_layout.cell(index).name: patched_layout.cell(index).bbox().to_s()
                     for index in patched_top.each_child_cell() if index not in patched_flattened}
    for name in sorted(set(start_cells) & set(patched_cells)):
        if start_cells[name] != patched_cells[name]:
            faults.append(f"cell {name} has another outline ({start_cells[name]} and {patched_cells[name]})")

    # layer by layer
    start = (start_layout, start_top, start_flattened)
    patched = (patched_layout, patched_top, patched_flattened)
    layers = sorted({(info.layer, info.datatype) for layout in (start_layout, patched_layout)
                     for info in (layout.get_info(index) for index in layout.layer_indexes())})
    names = {layer_name(*key): key for key in layers}
    frozen = set()
    for name in args.frozen:
        matched = {key for label, key in names.items() if label == name or label.startswith(name + ".")}
        if not matched:
            sys.exit(f"gds layers: frozen layer {name} is in neither file")
        frozen |= matched
    area = start_layout.dbu ** 2
    rows = []
    for key in layers:
        start_layer = start_layout.find_layer(*key)
        patched_layer = patched_layout.find_layer(*key)
        start_layer = start_layout.layer(*key) if start_layer is None else start_layer
        patched_layer = patched_layout.layer(*key) if patched_layer is None else patched_layer
        before = shape_count(*start, start_layer)
        after = shape_count(*patched, patched_layer)
        if not before and not after:
            continue
        added, removed = xor(start, patched, start_layer, patched_layer)
        added_area, removed_area = added.area() * area, removed.area() * area
        old_texts = texts(*start, start_layer)
        new_texts = texts(*patched, patched_layer)
        texts_added, texts_removed = sum((new_texts - old_texts).values()), sum((old_texts - new_texts).values())
        differs = bool(added_area or removed_area or texts_added or texts_removed)
        result = "changed" if differs else "same"
        if texts_added or texts_removed:
            result += f", texts +{texts_added} -{texts_removed}"
        if key in frozen:
            result += ", frozen"
            if differs:
                faults.append(f"frozen layer {layer_name(*key)} ({key[0]}/{key[1]}) changed: "
                              f"{added_area:.3f} um2 added, {removed_area:.3f} um2 removed"
                              + (f", {texts_added} texts added, {texts_removed} removed" if old_texts != new_texts else ""))
        rows.append([layer_name(*key), f"{key[0]}/{key[1]}", str(before), str(after), f"{added_area:.3f}",
                     f"{removed_area:.3f}", result])

    header = ["layer", "gds", "shapes before", "shapes after", "added um2", "removed um2", "result"]
    print("\t".join(header))
    for row in rows:
        print("\t".join(row))
    if args.rst:
        table = [".. list-table::", "   :header-rows: 1", ""]
        for row in [header, *rows]:
            table += [f"   * - {row[0]}"] + [f"     - {cell}" for cell in row[1:]]
        Path(args.rst).write_text("\n".join(table) + "\n")

    changed = [row[0] for row in rows if row[6].startswith("changed")]
    print(f"instances: {sum(start_placed.values())} library cells placed, "
          f"{sum(start_flattened.values())} and {sum(patched_flattened.values())} flattened")
    print(f"changed masks: {' '.join(changed) if changed else 'none'}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"gds layers: {'FAIL, %d faults' % len(faults) if faults else 'pass'} in {time.time() - began:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
