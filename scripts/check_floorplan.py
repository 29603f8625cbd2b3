#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the specification.

Exits 1 on any violation and 2 when an input can't be read.
"""
import argparse
import fnmatch
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MXR90", "FW": "MYR90"}
SCAN_CHAINS = 8
SYS_CHAIN = 7
TOLERANCE = 0.02
GRID = 0.005
EDGE_NAMES = {"top": "north", "bottom": "south", "left": "west", "right": "east"}


class Unreadable(Exception):
    pass


def tcl_settings(path):
    """The `set NAME VALUE` lines of a Tcl settings file, with braced values kept as text."""
    text = Path(path).read_text()
    settings = {}
    for match in re.finditer(r"^set (\w+) (\{(?:[^{}]|\{[^{}]*\})*\}|\S+)", text, re.M):
        value = match.group(2)
        settings[match.group(1)] = value[1:-1].strip() if value.startswith("{") else value
    return settings


def tcl_list(text):
    return re.findall(r"\{[^{}]*\}|\S+", text)


def tcl_dict(text):
    words = tcl_list(text)
    return {words[i]: tcl_list(words[i + 1].strip("{}")) for i in range(0, len(words) - 1, 2)}


def read_lef(paths):
    """{macro: {size, class, pins: {pin: (direction, [(layer, rect)])}}}, in microns."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = ["", []]
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin][0] = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macros[name]["pins"][pin][0] = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin:
                macros[name]["pins"][pin][1].append((layer, tuple(float(w) for w in words[1:5])))
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    row_names = []
    steps = set()
    for match in re.finditer(r"^ROW (\S+) \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        name, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        x, y = int(x) / units, int(y) / units
        rows.append((x, y, x + int(count_x) * int(step_x) / units, y + max(int(count_y) * int(step_y), 2720) / units))
        row_names.append(name)
        steps.add(int(step_x))
    if len(rows) != len(re.findall(r"^ROW ", text, re.M)):
        raise Unreadable(f"{path}: a ROW statement that can't be read")
    if len(steps) > 1:
        raise Unreadable(f"{path}: rows of different sites")

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return found.group(1) if found else ""

    components = {}
    for entry in section("COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)(?:.*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            where = (int(x) / units, int(y) / units) if status else None
            components[name] = (master, where, orient)
    pins = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", entry)
        layer = re.search(r"\+ LAYER (\S+)(?: \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \))?", entry)
        if name:
            shape = tuple(int(v) / units for v in layer.groups()[1:]) if layer and layer.group(2) else (0, 0, 0, 0)
            pins[name.group(1)] = ((int(placed.group(1)) / units, int(placed.group(2)) / units) if placed else None,
                                   layer.group(1) if layer else None, shape)
    nets = {}
    for entry in section("NETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    cuts = {name: cut for name, cut in re.findall(r"^\s*- (\S+) .*?\+ LAYERS \S+ (\S+) \S+", section("VIAS"), re.M)}
    supply_vias = defaultdict(list)
    for entry in section("SPECIALNETS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            for x, y, via in re.findall(r"\( (-?\d+) (-?\d+) \) (\S+)", entry):
                supply_vias[name.group(1), cuts.get(via, via)].append((int(x) / units, int(y) / units))
    return {"units": units, "die": die, "rows": rows, "row_names": row_names,
            "site": steps.pop() / units if steps else None, "components": components, "pins": pins, "nets": nets,
            "supply_vias": supply_vias}


def box_of(place, size, orient):
    x, y = place
    width, height = size
    if ORIENT.get(orient, orient) in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def pin_edges(macro, pin, orient):
    """The edges (top, bottom, left, right) of the placed macro that the pin's shapes touch."""
    width, height = macro["size"]
    edges = set()
    for _, (x1, y1, x2, y2) in macro["pins"][pin][1]:
        if ORIENT[orient] == "MX":
            y1, y2 = height - y2, height - y1
        elif ORIENT[orient] == "MY":
            x1, x2 = width - x2, width - x1
        elif ORIENT[orient] == "R180":
            x1, x2, y1, y2 = width - x2, width - x1, height - y2, height - y1
        if y1 < 0.5:
            edges.add("bottom")
        if y2 > height - 0.5:
            edges.add("top")
        if x1 < 0.5:
            edges.add("left")
        if x2 > width - 0.5:
            edges.add("right")
    return edges


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def signal_pins(design):
    """{side: [pin]} of the placed signal pins, each side's pins in order along the edge."""
    die_x1, die_y1, die_x2, die_y2 = design["die"]
    edges = defaultdict(list)
    for pin, (where, _, _) in design["pins"].items():
        if re.match(r"VDD|VSS", pin) or where is None:
            continue
        x, y = where
        side = min((abs(y - die_y2), "top"), (abs(y - die_y1), "bottom"), (abs(x - die_x1), "left"),
                   (abs(x - die_x2), "right"))[1]
        edges[side].append((x if side in ("top", "bottom") else y, pin.replace("\\", "")))
    return {side: [pin for _, pin in sorted(members)] for side, members in edges.items()}


class Checker:
    def __init__(self, design, lef, settings, legal):
        self.design, self.lef, self.settings, self.legal = design, lef, settings, legal
        self.faults = []
        self.connections = defaultdict(dict)  # instance -> pin -> net
        for net, terms in design["nets"].items():
            for inst, pin in terms:
                self.connections[inst][pin] = net
        rows = design["rows"]
        if not rows:
            raise Unreadable("the DEF has no rows")
        self.site = design["site"]
        self.core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
        self.macros = {name: (master, where, orient) for name, (master, where, orient) in design["components"].items()
                       if self.lef.get(master, {}).get("class") == "BLOCK"}
        self.named = {name.split(".")[0]: name for name in self.macros}
        self.boxes = {}
        self.windows = {}

    def fault(self, text):
        self.faults.append(text)

    def number(self, name):
        return float(self.settings[name])

    def sites(self, value):
        return math.ceil(value / self.site - 1e-6) * self.site

    def width_in_sites(self, name):
        return self.sites(self.lef[self.macros[name][0]]["size"][0])

    def used(self, inst, pin):
        net = self.connections[inst].get(pin)
        return net is not None and (len(self.design["nets"].get(net, [])) > 1)

    def outline(self, floorplan):
        die_x1, die_y1, die_x2, die_y2 = self.design["die"]
        fixed = (self.number("die_width"), self.number("die_height"))
        if abs(die_x2 - die_x1 - fixed[0]) > GRID or abs(die_y2 - die_y1 - fixed[1]) > GRID:
            self.fault(f"outline: die {die_x2 - die_x1:.2f} x {die_y2 - die_y1:.2f} um, fixed at "
                       f"{fixed[0]:.2f} x {fixed[1]:.2f} um")
        x1, y1, x2, y2 = self.core
        width, height = x2 - x1, y2 - y1
        ratio = width / height
        limit = self.number("aspect_ratio_limit")
        if not self.number("aspect_ratio") - 0.05 <= ratio <= limit + 0.005:
            self.fault(f"outline: core {width:.1f} x {height:.1f} um is {ratio:.3f}:1, outside "
                       f"{self.number('aspect_ratio') - 0.05:.2f} to {limit:.2f}")
        if floorplan is None:
            return
        cells = macros = 0.0
        for master, _, _ in floorplan["components"].values():
            view = self.lef.get(master)
            if view is None:
                raise Unreadable(f"no LEF for {master}")
            area = view["size"][0] * view["size"][1]
            if view["class"] == "BLOCK":
                macros += area
            elif not re.search(r"tapvpwrvgnd|__fill|__decap", master):
                cells += area
        utilization = (cells + macros) / (width * height)
        target = self.number("utilization")
        print(f"utilization {utilization:.3f} (cells {cells:.0f} um2, macros {macros:.0f} um2, core {width * height:.0f} um2)")
        if abs(utilization - target) > TOLERANCE:
            self.fault(f"utilization: {utilization:.3f} at the floorplan, target {target:.2f} within {TOLERANCE}")

    def placed_macros(self):
        allowed = tcl_list(self.settings["macro_orientations"])
        pitch, offset = self.number("macro_top_pitch"), self.number("macro_top_offset")
        core_x1, core_y1, core_x2, core_y2 = self.core
        for name, (master, where, orient) in self.macros.items():
            if where is None:
                self.fault(f"macro {name} is not placed")
                continue
            if ORIENT.get(orient) not in allowed:
                self.fault(f"macro {name} is rotated or flipped to {ORIENT.get(orient, orient)}, allowed {' '.join(allowed)}")
                continue
            self.boxes[name] = box_of(where, self.lef[master]["size"], orient)
            x1, y1, x2, y2 = self.boxes[name]
            if any(round(value * 1000) % 5 for value in where):
                self.fault(f"macro {name} at ({where[0]}, {where[1]}) is off the 5 nm manufacturing grid")
            if x1 < core_x1 or y1 < core_y1 or x2 > core_x2 or y2 > core_y2:
                self.fault(f"macro {name} lies outside the core")
            steps = (y2 - offset) / pitch
            if abs(steps - round(steps)) * pitch > GRID:
                self.fault(f"macro {name}: top edge at {y2:.3f} um, not {offset:g} um above a multiple of {pitch:g} um")
        for a in self.boxes:
            for b in self.boxes:
                if a < b and overlaps(self.boxes[a], self.boxes[b]):
                    self.fault(f"macros {a} and {b} overlap")

    def membership(self):
        rows = tcl_dict(self.settings["macro_rows"])
        listed = [item for items in rows.values() for item in items if item.startswith("u_")]
        listed += list(tcl_dict(self.settings["band_macros"]))
        for member in sorted(set(listed)):
            if listed.count(member) > 1:
                self.fault(f"{member} is planned in {listed.count(member)} places")
            if member not in self.named:
                self.fault(f"{member} of the settings is no macro of the design")
        for member, name in sorted(self.named.items()):
            if member not in listed:
                self.fault(f"macro {name} belongs to no row and is no band macro")

    def macro_rows(self):
        rows = tcl_dict(self.settings["macro_rows"])
        channel, halo = self.number("macro_channel"), self.number("macro_halo")
        core_x1, core_y1, core_x2, core_y2 = self.core
        for row, items in rows.items():
            if row not in ("north", "south"):
                self.fault(f"macro row {row}: planned north or south")
                continue
            members = [item for item in items if item.startswith("u_")]
            if any(member not in self.named for member in members):
                continue

            # planned channels, in whole sites
            widths = []
            for item in items:
                if item.startswith("u_"):
                    widths.append(self.width_in_sites(self.named[item]))
                else:
                    width = item.split(":")[-1]
                    widths.append(None if width == "*" else self.sites(float(width)))
            if widths.count(None) != 1:
                self.fault(f"{row} row: {widths.count(None)} channels '*', planned one")
                continue
            fixed = sum(width for width in widths if width is not None)
            rest = math.floor((core_x2 - core_x1 - fixed) / self.site + 1e-6) * self.site
            widths = [rest if width is None else width for width in widths]
            position = core_x1
            for item, width in zip(items, widths):
                if ":" in item:
                    self.windows[item.split(":")[0]] = (row, round(position, 4), round(position + width, 4))
                position += width

            placed = [self.named[m] for m in members if self.named[m] in self.boxes]
            if len(placed) != len(members):
                self.fault(f"{row} row: {len(placed)} of {len(members)} macros placed")
                continue
            order = sorted(placed, key=lambda name: self.boxes[name][0])
            if order != placed:
                self.fault(f"{row} row: order {' '.join(n.split('.')[0] for n in order)}, planned {' '.join(members)}")
            else:
                # A macro takes its width in whole sites, so a channel starts at the site edge beyond it.
                start, planned = ("the core edge", core_x1), 0.0
                for item, width in zip(items, widths):
                    if not item.startswith("u_"):
                        planned += width
                        continue
                    x1 = self.boxes[self.named[item]][0]
                    if abs(x1 - start[1] - planned) > GRID:
                        self.fault(f"{row} row: the channel from {start[0]} to {item} is {x1 - start[1]:.2f} um, "
                                   f"planned {planned:.2f} um")
                    start, planned = (item, x1 + width), 0.0
                if abs(core_x2 - start[1] - planned) > GRID:
                    self.fault(f"{row} row: the channel from {start[0]} to the core edge is "
                               f"{core_x2 - start[1]:.2f} um, planned {planned:.2f} um")

            for name in placed:
                x1, y1, x2, y2 = self.boxes[name]
                outer = core_y2 - y2 if row == "north" else y1 - core_y1
                if outer < channel - 0.01:
                    self.fault(f"macro {name}: {outer:.1f} um to the {row} core edge, at least {channel:g}")
                self.facing(name, "bottom" if row == "north" else "top")
                bare = tcl_list(self.settings.get("cut_strips", ""))
                self.keep_out(name, halo, bare_edge=("top" if row == "north" else "bottom") if row in bare else None)
                self.supply_drops(name)

    def window_regions(self):
        """Each pin window from its core edge to a halo beyond the row's macros."""
        halo = self.number("macro_halo")
        core_x1, core_y1, core_x2, core_y2 = self.core
        rows = tcl_dict(self.settings["macro_rows"])
        regions = {}
        for window, (row, x1, x2) in self.windows.items():
            boxes = [self.boxes[self.named[m]] for m in rows[row] if m in self.named and self.named[m] in self.boxes]
            if row == "north":
                regions[window] = (x1, min([box[1] for box in boxes] + [core_y2]) - halo, x2, core_y2)
            else:
                regions[window] = (x1, core_y1, x2, max([box[3] for box in boxes] + [core_y1]) + halo)
        return regions

    def band_macros(self):
        band = tcl_dict(self.settings["band_macros"])
        halo = self.number("macro_halo")
        pitch, offset = self.number("macro_top_pitch"), self.number("macro_top_offset")
        middle, half = self.number("dma_band_y"), self.number("dma_band_half")
        core_x1, _, core_x2, _ = self.core
        regions = self.window_regions()
        for window in (self.settings["pin_windows_north"], self.settings["pin_windows_south"]):
            if window not in regions:
                self.fault(f"pin window {window} is in no macro row")
        for member, spec in band.items():
            if len(spec) != 3 or spec[0] not in ("west", "east"):
                self.fault(f"band macro {member}: '{' '.join(spec)}', planned a west or east edge, a channel and a "
                           f"top edge")
                continue
            name = self.named.get(member)
            if name not in self.boxes:
                continue
            edge, channel, top = spec[0], self.sites(float(spec[1])), float(spec[2])
            x1, y1, x2, y2 = self.boxes[name]
            room = x1 - core_x1 if edge == "west" else core_x2 - x1 - self.width_in_sites(name)
            if abs(room - channel) > GRID:
                self.fault(f"macro {name}: {room:.2f} um to the {edge} core edge, planned {channel:.2f} um")
            planned_top = math.floor((top - offset) / pitch + 1e-6) * pitch + offset
            if abs(y2 - planned_top) > GRID:
                self.fault(f"macro {name}: top edge at {y2:.2f} um, planned {planned_top:.2f} um")
            if y1 < middle + half and y2 > middle - half:
                self.fault(f"macro {name} from {y1:.2f} to {y2:.2f} um reaches into the DMA band, "
                           f"{middle - half:.2f} to {middle + half:.2f} um")
            for window, (a1, b1, a2, b2) in sorted(regions.items()):
                if overlaps(self.boxes[name], (a1 + GRID, b1 + GRID, a2 - GRID, b2 - GRID)):
                    self.fault(f"macro {name} stands in the {window} pin window")
            self.facing(name, "bottom" if (y1 + y2) / 2 > middle else "top")
            self.keep_out(name, halo)
            self.supply_drops(name)

    def facing(self, name, band_edge):
        """The read port that the data flow favours faces the band."""
        master, _, orient = self.macros[name]
        view = self.lef[master]
        core_clock = self.core_clock_net()
        ports = []
        for port in (0, 1):
            outs = [pin for pin in view["pins"] if pin.startswith(f"dout{port}[")]
            if any(self.used(name, pin) for pin in outs):
                on_core = self.clock_source(self.connections[name].get(f"clk{port}")) == core_clock
                ports.append((not on_core, port, outs))
        if not ports:
            self.fault(f"macro {name}: no read port in use")
            return
        _, port, outs = sorted(ports)[0]
        edges = set().union(*(pin_edges(view, pin, orient) for pin in outs))
        if band_edge not in edges:
            self.fault(f"macro {name}: port {port} reads on the {' '.join(sorted(edges))} edge, not toward the band")

    def supply_drops(self, name):
        """met5 straps cross the macro and drop onto its met4 supply rings by at least two via4 per net."""
        x1, y1, x2, y2 = self.boxes[name]
        for net in ("VDD", "VSS"):
            count = sum(1 for x, y in self.design["supply_vias"].get((net, "via4"), []) if x1 <= x <= x2 and y1 <= y <= y2)
            if count < 2:
                self.fault(f"macro {name}: {count} via4 drops from met5 on {net}, at least 2")

    def core_clock_net(self):
        return self.connections.get("u_clock_ctrl.u_core_clock_inv", {}).get("Y")

    def clock_source(self, net):
        """The net ahead of the clock gate that drives a macro's clock pin, or the net itself."""
        for inst, pins in self.connections.items():
            if pins.get("GCLK") == net and net is not None:
                return pins.get("CLK")
        return net

    def room(self, name, edge, halo):
        """The width of rows that the keep-outs leave beyond a macro's edge, up to the next macro or the core edge."""
        x1, y1, x2, y2 = self.boxes[name]
        core_x1, core_y1, core_x2, core_y2 = self.core
        room = {"left": x1 - core_x1, "right": core_x2 - x2, "bottom": y1 - core_y1, "top": core_y2 - y2}[edge] - halo
        for other, (a1, b1, a2, b2) in self.boxes.items():
            if other == name:
                continue
            across = b1 < y2 and b2 > y1 if edge in ("left", "right") else a1 < x2 and a2 > x1
            gap = {"left": x1 - a2, "right": a1 - x2, "bottom": y1 - b2, "top": b1 - y2}[edge]
            if across and gap >= 0:
                room = min(room, gap - 2 * halo)
        return room

    def keep_out(self, name, halo, bare_edge=None):
        master, _, orient = self.macros[name]
        view = self.lef[master]
        used_edges = set()
        for pin, (direction, _) in view["pins"].items():
            if direction not in ("POWER", "GROUND") and self.used(name, pin):
                used_edges |= pin_edges(view, pin, orient)
        x1, y1, x2, y2 = self.boxes[name]
        margins = {"bottom": (x1, y1 - halo, x2, y1), "top": (x1, y2, x2, y2 + halo),
                   "left": (x1 - halo, y1, x1, y2), "right": (x2, y1, x2 + halo, y2)}
        channels = {"bottom": (x1, y1 - 2 * halo - 5, x2, y1 - halo), "top": (x1, y2 + halo, x2, y2 + 2 * halo + 5),
                    "left": (x1 - 2 * halo - 5, y1, x1 - halo, y2), "right": (x2 + halo, y1, x2 + 2 * halo + 5, y2)}
        # A channel that leaves less than a met4 strap pitch beyond the keep-outs carries wires only, so rows are
        # asked for only beyond a pin edge that faces a wider one.
        least = self.number("met4_pitch")
        for edge in sorted(used_edges):
            shrunk = (margins[edge][0] + 0.01, margins[edge][1] + 0.01, margins[edge][2] - 0.01, margins[edge][3] - 0.01)
            inside = [r for r in self.design["rows"] if overlaps(r, shrunk)]
            if inside:
                self.fault(f"macro {name}: rows within {halo:g} um of its {edge} edge, where pins are in use")
            beyond = any(overlaps(r, channels[edge]) for r in self.design["rows"])
            # the strip beyond a row's outer edge carries wires alone where the settings cut its rows
            if edge != bare_edge and self.room(name, edge, halo) >= least and not beyond:
                self.fault(f"macro {name}: no channel of rows beyond the keep-out at its {edge} edge")
        if not self.legal:
            return
        for inst, (cell, where, orient) in self.design["components"].items():
            if where and inst not in self.macros and cell in self.lef and self.lef[cell]["class"] != "BLOCK":
                cell_box = box_of(where, self.lef[cell]["size"], orient)
                if overlaps(cell_box, (x1 - halo + 0.01, y1 - halo + 0.01, x2 + halo - 0.01, y2 + halo - 0.01)):
                    self.fault(f"macro {name}: cell {inst} inside the keep-out")
                    break

    def narrow_rows(self):
        pitch = self.number("met4_pitch")
        narrow = [(name, row) for name, row in zip(self.design["row_names"], self.design["rows"])
                  if row[2] - row[0] < pitch - GRID]
        if narrow:
            name, (x1, y1, x2, _) = narrow[0]
            self.fault(f"rows narrower than the met4 strap pitch of {pitch:g} um: {len(narrow)}, the first {name} at "
                       f"({x1:.2f}, {y1:.2f}), {x2 - x1:.2f} um wide")

    def pin_sides(self):
        sides = tcl_dict(self.settings["pin_sides"])
        die_x1, die_y1, die_x2, die_y2 = self.design["die"]
        middle, half = self.number("dma_band_y"), self.number("dma_band_half")
        band = ("DMA band", middle - half, middle + half)
        windows = {"left": band, "right": band}
        for side, setting in (("top", "pin_windows_north"), ("bottom", "pin_windows_south")):
            if self.settings[setting] in self.windows:
                _, low, high = self.windows[self.settings[setting]]
                windows[side] = (f"{self.settings[setting]} pin window", low, high)
        lowest, highest = (int(n) for n in re.findall(r"met(\d)", self.settings["signal_layers"]))
        for pin, (where, layer, shape) in self.design["pins"].items():
            if pin in ("VDD", "VSS") or re.match(r"VDD|VSS", pin):
                continue
            base = pin.replace("\\", "")
            wanted = [side for side, patterns in sides.items() if any(fnmatch.fnmatchcase(base, p) for p in patterns)]
            if not wanted:
                self.fault(f"pin {pin}: no side in the settings")
                continue
            if where is None:
                self.fault(f"pin {pin} is not placed")
                continue
            x, y = where
            side = min((abs(y - die_y2), "top"), (abs(y - die_y1), "bottom"), (abs(x - die_x1), "left"),
                       (abs(x - die_x2), "right"))[1]
            if side not in wanted:
                self.fault(f"pin {pin} on the {side} edge, planned {' or '.join(wanted)}")
            label, low, high = windows.get(side, ("", -math.inf, math.inf))
            span = (x + shape[0], x + shape[2]) if side in ("top", "bottom") else (y + shape[1], y + shape[3])
            if span[0] < low - 0.0005 or span[1] > high + 0.0005:
                self.fault(f"pin {pin} from {span[0]:.3f} to {span[1]:.3f} um lies outside the {label}, "
                           f"{low:.2f} to {high:.2f} um")
            if layer and not lowest <= int(re.sub(r"\D", "", layer) or 0) <= highest:
                self.fault(f"pin {pin} on {layer}, outside {self.settings['signal_layers']}")

    def pin_order(self, reference):
        planned = signal_pins(reference)
        placed = signal_pins(self.design)
        for side in ("top", "bottom", "left", "right"):
            old, new = planned.get(side, []), placed.get(side, [])
            missing, extra = sorted(set(old) - set(new)), sorted(set(new) - set(old))
            if missing or extra:
                change = [f"{word} {' '.join(pins[:3])}{f' and {len(pins) - 3} more' if len(pins) > 3 else ''}"
                          for word, pins in (("missing", missing), ("added", extra)) if pins]
                self.fault(f"pins of the {EDGE_NAMES[side]} edge differ from release 1.2's: {', '.join(change)}")
                continue
            for place, (was, now) in enumerate(zip(old, new)):
                if was != now:
                    self.fault(f"pins of the {EDGE_NAMES[side]} edge leave release 1.2's order at place {place + 1}: "
                               f"{now} where release 1.2 has {was}")
                    break

    def layers(self):
        if self.settings.get("signal_layers") != "met1-met4":
            self.fault(f"signal layers {self.settings.get('signal_layers')}, planned met1-met4")
        clock = re.findall(r"met(\d)", self.settings.get("clock_layers", ""))
        if not clock or int(clock[-1]) > 4:
            self.fault(f"clock layers {self.settings.get('clock_layers')}, outside met1-met4")
        text = self.design.get("text", "")
        for match in re.finditer(r"^\s*- (\S+)(.*?);", text.split("\nNETS")[-1] if "\nNETS" in text else "", re.M | re.S):
            if re.search(r"\bmet5\b", match.group(2)):
                self.fault(f"net {match.group(1)} is routed on met5")

    def scan(self):
        """Follows each chain from scan_in through SCD and Q to the gate at scan_out."""
        chains = int(self.settings.get("scan_chains", 0))
        sys_chain = int(self.settings.get("scan_sys_chain", -1))
        if chains != SCAN_CHAINS or sys_chain != SYS_CHAIN:
            self.fault(f"settings give {chains} scan chains with the system chain {sys_chain}, planned {SCAN_CHAINS} and {SYS_CHAIN}")
        nets = self.design["nets"]
        loads = defaultdict(list)
        for net, terms in nets.items():
            for inst, pin in terms:
                if pin == "SCD":
                    loads[net].append(inst)
        components = self.design["components"]
        direction = {}
        for inst, (master, _, _) in components.items():
            for pin, (kind, _) in self.lef.get(master, {"pins": {}})["pins"].items():
                direction[inst, pin] = kind
        drivers = {}
        for net, terms in nets.items():
            for inst, pin in terms:
                if direction.get((inst, pin)) == "OUTPUT":
                    drivers[net] = (inst, pin)
        roots = {"u_clock_ctrl.u_core_clock_inv": "core", "u_clock_ctrl.u_sys_clock_inv": "sys"}

        def tree(flop):
            net = self.connections[flop].get("CLK")
            for _ in range(40):
                if net is None or net not in drivers:
                    return None
                inst, _ = drivers[net]
                if inst in roots:
                    return roots[inst]
                pins = self.connections[inst]
                net = pins.get("CLK", pins.get("A"))
            return None

        seen = set()
        scannable = {inst for inst, (master, _, _) in components.items()
                     if "SCD" in self.lef.get(master, {"pins": {}})["pins"]}
        def passing(net, depth=0):
            """The SCD loads of a net, and the nets that it reaches through buffers and inverters."""
            found, reached = [], [net]
            for inst, pin in nets.get(net, []):
                if pin == "SCD":
                    found.append(inst)
                elif inst != "PIN" and pin == "A" and depth < 16:
                    master = components.get(inst, ("",))[0]
                    if re.search(r"__(buf|inv|clkbuf|clkinv|dlygate|dlymetal)", master):
                        out = self.connections[inst].get("X", self.connections[inst].get("Y"))
                        more, further = passing(out, depth + 1) if out else ([], [])
                        found += more
                        reached += further
            return found, reached

        for chain in range(SCAN_CHAINS):
            net = self.connections["PIN"].get(f"scan_in[{chain}]")
            flops = []
            reached = [net]
            while net is not None:
                loads, reached = passing(net)
                if not loads:
                    break
                if len(loads) != 1:
                    self.fault(f"scan chain {chain}: net {net} feeds {len(loads)} SCD pins")
                    break
                flop = loads[0]
                if flop in seen:
                    self.fault(f"scan chain {chain}: {flop} is met twice")
                    break
                seen.add(flop)
                flops.append(flop)
                net = self.connections[flop].get("Q")
            if not flops:
                self.fault(f"scan chain {chain}: scan_in[{chain}] reaches no scan flop")
                continue
            port = ("PIN", f"scan_out[{chain}]")
            gates = [inst for end in reached for inst, pin in nets.get(end, []) if inst != "PIN" and pin in ("A", "B")]
            outputs = [self.connections[inst].get("X") for inst in gates]
            reaches = any(port in nets.get(end, []) for end in reached) or any(
                port in nets.get(out, []) or any(port in nets.get(end, []) for end in passing(out)[1])
                for out in outputs if out)
            if not reaches:
                self.fault(f"scan chain {chain}: its last flop {flops[-1]} does not reach scan_out[{chain}]")
            if "first_stage" in flops[-1]:
                self.fault(f"scan chain {chain} ends on a synchronizer's first stage, {flops[-1]}")
            domains = {tree(flop) for flop in flops}
            wanted = "sys" if chain == SYS_CHAIN else "core"
            if domains != {wanted}:
                self.fault(f"scan chain {chain}: flops on the {' and '.join(sorted(map(str, domains)))} trees, planned {wanted} alone")
            print(f"scan chain {chain}: {len(flops)} flops on the {wanted} tree")
        # spare flops stay off the chains until a change uses them
        unchained = {inst for inst in scannable - seen if not inst.startswith("spare_")}
        if unchained:
            self.fault(f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[0]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="placed", required=True, help="the placed DEF")
    parser.add_argument("--floorplan", help="the DEF at the floorplan, for utilization")
    parser.add_argument("--settings", required=True, help="flow/settings.tcl")
    parser.add_argument("--legal", action="store_true", help="the DEF is legalized, so cells are held out of the keep-outs")
    parser.add_argument("--lef", action="append", default=[], help="technology, cell and macro LEF files")
    args = parser.parse_args()
    try:
        settings = tcl_settings(args.settings)
        lef = read_lef(args.lef)
        if not lef:
            raise Unreadable("no LEF given")
        design = read_def(args.placed)
        design["text"] = Path(args.placed).read_text()
        floorplan = read_def(args.floorplan) if args.floorplan else None
        reference = read_def(settings["pin_placement"])
        checker = Checker(design, lef, settings, args.legal)
        checker.outline(floorplan)
        checker.placed_macros()
        checker.membership()
        checker.macro_rows()
        checker.band_macros()
        checker.narrow_rows()
        checker.pin_sides()
        checker.pin_order(reference)
        checker.layers()
        checker.scan()
    except (OSError, KeyError, AttributeError, ValueError, Unreadable) as error:
        print(f"floorplan check could not run: {type(error).__name__}: {error}", file=sys.stderr)
        return 2
    for fault in checker.faults:
        print(f"FAIL {fault}")
    print(f"floorplan check: {'FAIL' if checker.faults else 'PASS'}, {len(checker.faults)} violations")
    return 1 if checker.faults else 0


if __name__ == "__main__":
    sys.exit(main())
