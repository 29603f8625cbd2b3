#!/usr/bin/env python3
"""Counts the wires that must pass each channel of the floorplan, against the tracks that the channel holds.

Reads the floorplan's DEF (macros placed, pins placed, the synthesized netlist's nets), the macros' LEFs and the
flow's settings. A macro pin counts when its net reaches another pin. Each channel of a macro row is charged with:
- the side-edge pins of the macros beside it that face it (address, enables and clocks sit on the short edges),
- the outer-edge pins of those macros (the edge away from the middle band), each to the nearer channel beside
  its macro, since its wire runs along the outer strip and turns into that channel,
- the block pins on the die edge within the channel.
A middle-band macro charges the channel between it and the core edge that it stands by with its pins on that side.
The tracks are the vertical met2 and met4 tracks across the channel; the outer strips are charged with the most
outer-edge wires of their row that run side by side at any point along them, against their horizontal met3
tracks. Prints one table, or fails if a channel of the
settings is missing from the layout.
"""
import argparse
import re
import sys

ORIENT = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
# routing pitches of sky130hd in um
PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}


def tcl_settings(path):
    """The `set NAME VALUE` lines of a Tcl settings file, with braced values kept as text."""
    text = open(path).read()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].strip() if value.startswith("{") else value
    return settings


def tcl_list(text):
    return re.findall(r"\{[^{}]*\}|\S+", text)


def tcl_dict(text):
    """A flat Tcl dict of name {list}."""
    words = tcl_list(text)
    return {words[i]: tcl_list(words[i + 1].strip("{}")) for i in range(0, len(words) - 1, 2)}


def read_lefs(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for macro in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                pname, pbody = pin.groups()
                if re.search(r"USE (POWER|GROUND)", pbody):
                    continue
                rect = re.search(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pbody)
                if rect:
                    x1, y1, x2, y2 = map(float, rect.groups()[1:])
                    pins[pname] = ((x1 + x2) / 2, (y1 + y2) / 2)
            macros[name] = {"size": tuple(map(float, size.groups())), "pins": pins}
    return macros


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    core = None
    rows = [tuple(float(v) / units for v in m) for m in re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)]
    components = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for m in re.finditer(r"^\s*- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section, re.M):
        name, master, x, y, orient = m.groups()
        components[name] = (master, float(x) / units, float(y) / units, ORIENT.get(orient, orient))
    pins = {}
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M).group(0)
    for m in re.finditer(r"^\s*- (\S+) \+ NET (\S+)(.*?);\s*$", section, re.S | re.M):
        name, net, body = m.groups()
        if "SPECIAL" in body:
            continue
        placed = re.search(r"PLACED \( (-?\d+) (-?\d+) \)", body)
        if placed:
            pins[name] = (net, float(placed.group(1)) / units, float(placed.group(2)) / units)
    nets = {}
    section = re.search(r"^NETS.*?^END NETS", text, re.S | re.M).group(0)
    for m in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section, re.S | re.M):
        name, body = m.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()
    die = tuple(float(v) / units for v in die)
    return {"components": components, "pins": pins, "nets": nets, "die": die, "rows": rows}


def place(point, size, orient, where):
    x, y = point
    width, height = size
    if orient == "MX":
        y = height - y
    elif orient != "R0":
        raise SystemExit(f"orientation {orient} is not handled")
    return where[0] + x, where[1] + y


def edge_of(point, size, orient):
    """The edge of the placed macro nearest the pin: west, east, south or north."""
    x, y = point
    width, height = size
    if orient == "MX":
        y = height - y
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", help="also write the table here")
    args = parser.parse_args()

    settings = tcl_settings(args.settings)
    rows = tcl_dict(settings["macro_rows"])
    band = tcl_dict(settings["band_macros"])
    halo = float(settings["macro_halo"])
    views = read_lefs(args.lef)
    design = read_def(args.def_path)

    used = {}
    for net, terms in design["nets"].items():
        if len(terms) < 2:
            continue
        for inst, pin in terms:
            used.setdefault(inst, set()).add(pin)

    macros = {}
    for inst, (master, x, y, orient) in design["components"].items():
        if master in views and inst.endswith(".u_macro"):
            size = views[master]["size"]
            macros[inst.split(".")[0]] = (inst, master, (x, y), orient, size)
    core_x1 = min(r[0] for r in design["rows"])
    core_x2 = max(r[0] for r in design["rows"])  # rows start; the core's east edge comes from the macro rows below

    lines = []
    total_fault = False
    for row, items in rows.items():
        members = [item for item in items if item.startswith("u_")]
        for member in members:
            if member not in macros:
                print(f"channel_wires: macro {member} of the settings is not in {args.def_path}", file=sys.stderr)
                return 1
        boxes = []
        for member in members:
            inst, master, where, orient, size = macros[member]
            boxes.append((member, where[0], where[0] + size[0]))
        # channels: west core edge, between macros, east core edge
        die = design["die"]
        edges = [design_core_west(design)] + [v for _, a, b in boxes for v in (a, b)] + [design_core_east(design)]
        channels = []
        names = [item.split(":")[0] if ":" in item else "" for item in items if not item.startswith("u_")]
        for index in range(len(boxes) + 1):
            channels.append({"row": row, "name": names[index] if index < len(names) else "",
                             "x1": edges[2 * index], "x2": edges[2 * index + 1], "side": 0, "outer": 0, "pins": 0})
        outer_edge = "north" if row == "north" else "south"
        outer_total = 0
        runs = []
        for index, (member, left, right) in enumerate(boxes):
            inst, master, where, orient, size = macros[member]
            for pin, point in views[master]["pins"].items():
                if pin not in used.get(inst, ()):
                    continue
                edge = edge_of(point, size, orient)
                x, _ = place(point, size, orient, where)
                if edge == "west":
                    channels[index]["side"] += 1
                elif edge == "east":
                    channels[index + 1]["side"] += 1
                elif edge == outer_edge:
                    outer_total += 1
                    nearer = index if x - left <= right - x else index + 1
                    channels[nearer]["outer"] += 1
                    runs.append((left, x) if nearer == index else (x, right))
        for name, (net, x, y) in design["pins"].items():
            on_edge = (y >= die[3] - 1.0) if row == "north" else (y <= die[1] + 1.0)
            if not on_edge:
                continue
            for channel in channels:
                if channel["x1"] <= x <= channel["x2"]:
                    channel["pins"] += 1
        for channel in channels:
            width = channel["x2"] - channel["x1"]
            tracks = int(width / PITCH["met2"]) + int(width / PITCH["met4"])
            wires = channel["side"] + channel["outer"] + channel["pins"]
            lines.append((row, channel["name"] or "-", channel["x1"], channel["x2"], width, channel["side"],
                          channel["outer"], channel["pins"], wires, tracks))
        # the outer strip: from the row's macros to the core edge
        if row == "north":
            strip = design_core_north(design) - max(macros[m][2][1] + macros[m][4][1] for m in members)
        else:
            strip = min(macros[m][2][1] for m in members) - design_core_south(design)
        # the strip is charged with the most outer-edge wires that run side by side at any point along it
        ends = sorted([(a, 1) for a, b in runs] + [(b, -1) for a, b in runs], key=lambda end: (end[0], end[1]))
        side_by_side = crossing = 0
        for _, step in ends:
            crossing += step
            side_by_side = max(side_by_side, crossing)
        lines.append((row, "strip", None, None, strip, 0, outer_total, 0, side_by_side, int(strip / PITCH["met3"])))
    for member, spec in band.items():
        if member not in macros:
            print(f"channel_wires: macro {member} of the settings is not in {args.def_path}", file=sys.stderr)
            return 1
        inst, master, where, orient, size = macros[member]
        side = spec[0]
        count = sum(1 for pin, point in views[master]["pins"].items()
                    if pin in used.get(inst, ()) and edge_of(point, size, orient) == side)
        if side == "west":
            x1, x2 = design_core_west(design), where[0]
        else:
            x1, x2 = where[0] + size[0], design_core_east(design)
        width = x2 - x1
        lines.append(("band", member, x1, x2, width, count, 0, 0, count,
                      int(width / PITCH["met2"]) + int(width / PITCH["met4"])))

    header = (f"{'row':6s} {'channel':12s} {'from':>8s} {'to':>8s} {'width':>7s} {'side':>5s} {'outer':>5s} "
              f"{'pins':>5s} {'wires':>5s} {'tracks':>6s} {'use':>5s}")
    out = [header]
    for row, name, x1, x2, width, side, outer, pins, wires, tracks in lines:
        use = wires / tracks if tracks else float("inf")
        span = f"{x1:8.2f} {x2:8.2f}" if x1 is not None else f"{'':8s} {'':8s}"
        out.append(f"{row:6s} {name:12s} {span} {width:7.2f} {side:5d} {outer:5d} {pins:5d} {wires:5d} {tracks:6d} "
                   f"{use:5.2f}")
    out.append("tracks: met2 and met4 across a channel, met3 along a strip; halos of "
               f"{halo:g} um on either side of a macro hold no cells but do hold wires")
    text = "\n".join(out)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


def design_core_west(design):
    return min(r[0] for r in design["rows"]) if design["rows"] else design["die"][0]


def design_core_east(design):
    # the DEF's rows give their origin only; the die less the west margin is the core's east edge
    return design["die"][2] - design_core_west(design)


def design_core_south(design):
    return min(r[1] for r in design["rows"])


def design_core_north(design):
    return max(r[1] for r in design["rows"]) + 2.72


if __name__ == "__main__":
    sys.exit(main())
