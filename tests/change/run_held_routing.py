#!/usr/bin/env python3
"""Routes a small change on the spares of a routed layout with every other net held, and checks that nothing
outside the change list moved."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parents[2]
SCRIPT = ROOT / "scripts" / "change_route_def.py"
COMPARE = ROOT / "scripts" / "def_compare.py"
TOP = os.environ.get("DESIGN_TOP", "peppermint_rx")


def run(name, command, log=None, env=None, expect=0):
    began = time.time()
    result = subprocess.run(command, capture_output=True, text=True, env=env, cwd=ROOT)
    seconds = time.time() - began
    output = result.stdout + result.stderr
    if log:
        Path(log).write_text(output)
    if result.returncode != expect:
        print(output[-3000:])
        sys.exit(f"held routing: {name} exited {result.returncode}, expected {expect}")
    print(f"{name}: {seconds:.1f} s")
    return output


def net_geometry(path, lefs):
    # wires, patches and vias of every net, merged by layer; the cells' own shapes are left out
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [str(Path(lef).resolve()) for lef in lefs]
    config.read_lef_with_def = False
    config.produce_cell_outlines = False
    config.routing_suffix = ".NET"
    config.special_routing_suffix = ".NET"
    config.via_geometry_suffix = ".NET"
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(str(path), options)
    top = layout.top_cell()
    regions = {}
    for index in layout.layer_indexes():
        name = layout.get_info(index).name
        # A region made from the iterator alone reads the layout lazily and comes out empty once the layout is
        # gone, so the shapes are copied in.
        if name.endswith(".NET"):
            region = db.Region()
            region.insert(top.begin_shapes_rec(index))
            regions[name[:-4]] = region
    if not regions or all(region.is_empty() for region in regions.values()):
        sys.exit(f"held routing: no net shapes read from {path}")
    return regions


def xor(first, second, lefs):
    began = time.time()
    one, other = net_geometry(first, lefs), net_geometry(second, lefs)
    differ = {}
    for layer in sorted(set(one) | set(other)):
        difference = one.get(layer, db.Region()) ^ other.get(layer, db.Region())
        if not difference.is_empty():
            differ[layer] = (difference.count(), difference.area())
    print(f"xor {Path(first).name} / {Path(second).name}: {len(one)} layers, "
          f"{sum(region.count() for region in one.values())} shapes, "
          f"{'no difference' if not differ else differ} ({time.time() - began:.0f} s)")
    return differ


def move_held_wire(text, listed):
    # the first held signal wire of the routed scratch DEF, one met1 track up
    start = text.index("\nSPECIALNETS ")
    for entry in re.finditer(r"^    - (\S+) .*?;\n", text[start:], re.S | re.M):
        if entry.group(1) in listed or entry.group(1) in ("VDD", "VSS"):
            continue
        wire = re.search(r"(\+ ROUTED|NEW) (met\d) (\d+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry.group(0))
        if not wire:
            continue
        prefix, layer, width, x1, y1, x2, y2 = wire.groups()
        moved = f"{prefix} {layer} {width} ( {x1} {int(y1) + 340} ) ( {x2} {int(y2) + 340} )"
        begin = start + entry.start() + wire.start()
        return entry.group(1), text[:begin] + moved + text[begin + len(wire.group(0)):]
    sys.exit("held routing: no held wire to move")


def unroute(text, name):
    # the listed net's entry without its wiring
    start = text.index("\nNETS ")
    entry = re.search(rf"^    - {re.escape(name)} .*?;\n", text[start:], re.S | re.M)
    plain = re.sub(r"\s*\+ ROUTED.*;", " ;", entry.group(0), flags=re.S)
    return text[:start + entry.start()] + plain + text[start + entry.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True, help="the routed database that the change starts from")
    parser.add_argument("--start", required=True, help="the DEF of that database")
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--cell-lef", action="append", default=[], help="cell and macro LEFs, for reading the DEFs")
    parser.add_argument("--group", default="spare_00")
    parser.add_argument("pnr", nargs="+", help="the place-and-route command, which takes a log file and a script")
    args = parser.parse_args()
    for path in (args.odb, args.start):
        if not Path(path).is_file():
            sys.exit(f"held routing: {path} not found")
    scratch = Path(args.scratch)
    if scratch.exists():
        shutil.rmtree(scratch)
    for folder in ("input", "routed", "broken"):
        (scratch / folder).mkdir(parents=True)
    threads = re.search(r"-threads (\d+)", " ".join(args.pnr))
    print(f"router: {' '.join(args.pnr)} ({threads.group(1) if threads else 'default'} threads)")
    began = time.time()
    unrouted = scratch / "input" / f"{TOP}.def"
    nets = scratch / "input" / "nets.txt"
    held = scratch / "scratch.def"
    routed = scratch / "routed" / f"{TOP}.def"
    patched = scratch / "patched.def"
    lef = ["--lef", args.lef]
    views = [args.lef, *args.cell_lef]
    faults = []

    # patched, unrouted input
    env = dict(os.environ, IN_DB=args.odb, OUT=str(scratch / "input"), SPARE_GROUP=args.group, DESIGN_TOP=TOP)
    run("patched unrouted input", [*args.pnr, str(scratch / "input" / "patched_unrouted.log"),
                                   "tests/change/patched_unrouted.tcl"], env=env)
    print("change list: " + " ".join(nets.read_text().split()))

    # held scratch DEF
    print(run("hold", [sys.executable, str(SCRIPT), "hold", "--def", str(unrouted), "--nets", str(nets),
                       *lef, "-o", str(held)]).strip())
    differ = xor(unrouted, held, views)
    if differ:
        faults.append(f"the held nets of the scratch DEF differ from the input on {' '.join(differ)}")

    # routing
    env = dict(os.environ, IN_DEF=str(held), OUT=str(scratch / "routed"), DESIGN_TOP=TOP)
    log = scratch / "routed" / "change_route.log"
    run("routing", [*args.pnr, str(log), "flow/change_route.tcl"], env=env)
    text = log.read_text()
    for pattern in (r"\[INFO DRT-0199\]\s+Number of violations = \d+", r"\[INFO ANT-0002\] Found \d+ net violations",
                    r"\[INFO ANT-0001\] Found \d+ pin violations", r"\[INFO DRT-0267\].*"):
        found = re.findall(pattern, text)
        if not found:
            faults.append(f"no '{pattern}' in {log}")
        else:
            print(f"  {found[-1].strip()}")
    violations = re.findall(r"Number of violations = (\d+)", text)
    if violations and violations[-1] != "0":
        faults.append(f"detailed routing ended with {violations[-1]} violations")

    # splice
    print(run("splice", [sys.executable, str(SCRIPT), "splice", "--def", str(unrouted), "--routed", str(routed),
                         "--nets", str(nets), *lef, "-o", str(patched)]).strip())
    differ = xor(patched, routed, views)
    if differ:
        faults.append(f"the patched DEF differs from the routed scratch DEF on {' '.join(differ)}")
    differ = xor(args.start, patched, views)
    if set(differ) & {"via4", "met5"}:
        faults.append("the patched DEF differs from the start on via4 or met5")
    output = run("def compare", [sys.executable, str(COMPARE), "--start", str(unrouted), "--patched", str(patched),
                                 "--nets", str(nets), *lef, "--forbid-layer", "met5", "--forbid-layer", "via4"])
    print("\n".join(line for line in output.splitlines() if not line.startswith("    ")))

    # the splice must refuse a routed DEF with a held wire moved, or with a listed net unrouted
    listed = set(nets.read_text().split())
    routed_text = routed.read_text()
    name, moved = move_held_wire(routed_text, listed)
    broken = scratch / "broken" / "held_wire_moved.def"
    broken.write_text(moved)
    output = run("splice, held wire moved", [sys.executable, str(SCRIPT), "splice", "--def", str(unrouted),
                                             "--routed", str(broken), "--nets", str(nets), *lef,
                                             "-o", str(scratch / "broken" / "patched.def")], expect=1)
    if f"FAIL held net {name} moved in the routed DEF" not in output:
        faults.append(f"the splice did not name the moved held net {name}")
    print(f"  {output.splitlines()[0]}")
    first = nets.read_text().split()[0]
    broken = scratch / "broken" / "listed_unrouted.def"
    broken.write_text(unroute(routed_text, first))
    output = run("splice, listed net unrouted", [sys.executable, str(SCRIPT), "splice", "--def", str(unrouted),
                                                 "--routed", str(broken), "--nets", str(nets), *lef,
                                                 "-o", str(scratch / "broken" / "patched.def")], expect=1)
    if f"FAIL listed net {first} has no wiring in the routed DEF" not in output:
        faults.append(f"the splice did not name the unrouted net {first}")
    print(f"  {output.splitlines()[0]}")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"held routing: {'FAIL' if faults else 'pass'} in {time.time() - began:.0f} s")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
