#!/usr/bin/env python3
import argparse
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

NETS = ("VDD", "VSS")
STRAP_LAYERS = ("met4", "met5")

parser = argparse.ArgumentParser(description="Current density of the power grid against the kit's DC limits. "
                                             "'prepare' writes the feed points and instance powers for the grid "
                                             "solve; 'check' reads the solved currents and judges each strap and via.")
parser.add_argument("step", choices=("prepare", "check"))
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
parser.add_argument("--out", required=True, help="folder of the solve")
parser.add_argument("--sources", help="TOML with the feed points under [power.sources]")
parser.add_argument("--power", help="TSV of power per instance: instance, cell, internal_w, switching_w, leakage_w, total_w")
parser.add_argument("--limits", help="TOML whose [power] macro_mw adds power to each macro")
parser.add_argument("--supply", type=float, help="supply voltage of the power report, V")
parser.add_argument("--nets", default=" ".join(NETS), help="nets to solve, separated by spaces")
parser.add_argument("--tech-lef", help="technology LEF with DCCURRENTDENSITY AVERAGE")
parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the power pins of the macros")
parser.add_argument("--slow-corner", help="name of the slow corner, such as ss_100C_1v60")
arguments = parser.parse_args()


def fail(message):
    sys.exit(f"grid_current: {message}")


def need(*names):
    for name in names:
        if getattr(arguments, name) in (None, ""):
            fail(f"{arguments.step} needs --{name.replace('_', '-')}")


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


# routed DEF: units, vias, macros and the supply nets' wires and vias
class Layout:
    def __init__(self, path):
        self.path = path
        self.units = None
        self.via_rules = {}
        self.components = {}
        self.net_pins = {}
        self.wires = {}
        self.vias = {}
        self.read()

    def problem(self, message):
        fail(f"{self.path}: {message}")

    def read(self):
        section = None
        statement = []
        try:
            stream = open(self.path)
        except OSError as error:
            self.problem(error.strerror)
        with stream:
            for line in stream:
                text = line.strip()
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(text.split()[3])
                    elif re.match(r"(VIAS|COMPONENTS|SPECIALNETS) \d+ ;", text):
                        section = text.split()[0]
                    continue
                if text.startswith(f"END {section}"):
                    section = None
                    continue
                statement.append(text)
                if not text.endswith(";"):
                    continue
                body = " ".join(statement)
                statement = []
                if section == "VIAS":
                    self.via_rule(body)
                elif section == "COMPONENTS":
                    self.component(body)
                else:
                    self.special_net(body)
        if self.units is None:
            self.problem("no UNITS DISTANCE MICRONS")
        if not self.wires:
            self.problem("no wires of VDD or VSS in SPECIALNETS")

    def via_rule(self, body):
        match = re.match(r"- (\S+)", body)
        if not match:
            self.problem(f"unreadable via: {body}")
        name = match.group(1)
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", body)
        if layers:
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", body)
            cuts = int(rowcol.group(1)) * int(rowcol.group(2)) if rowcol else 1
            self.via_rules[name] = (layers.group(1), layers.group(2), layers.group(3), cuts)
            return
        # a fixed via lists its shapes, whose cut layer the technology LEF tells
        shapes = re.findall(r"\+ (?:RECT|POLYGON) (\S+)", body)
        rule = cut_and_metals(shapes)
        if rule is None:
            self.problem(f"via {name} does not join two metals through one cut layer")
        self.via_rules[name] = rule

    def component(self, body):
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", body)
        if match:
            name, master, x, y, orientation = match.groups()
            self.components[name] = (master, int(x), int(y), orientation)

    def special_net(self, body):
        header = re.match(r"- (\S+)((?: \( \S+ \S+ \))*)", body)
        if not header:
            self.problem(f"unreadable special net: {body[:120]}")
        net = header.group(1)
        if net not in NETS:
            return
        self.net_pins[net] = {pin for instance, pin in re.findall(r"\( (\S+) (\S+) \)", header.group(2)) if instance == "*"}
        if re.search(r"\+ (RECT|POLYGON|VIA) ", body):
            self.problem(f"{net}: a RECT, POLYGON or VIA statement, which this script does not read")
        for piece in re.split(r"\b(?=(?:ROUTED|NEW|FIXED|COVER|SHIELD) )", body)[1:]:
            self.path_piece(net, piece)

    def path_piece(self, net, piece):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        if tokens[0] == "SHIELD":
            tokens = tokens[1:]
        if len(tokens) < 3 or not tokens[2].isdigit():
            self.problem(f"{net}: unreadable wire: {piece}")
        layer, width = tokens[1], int(tokens[2])
        shape = None
        previous = None
        index = 3
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                keyword = tokens[index + 1]
                if keyword == "SHAPE":
                    shape = tokens[index + 2]
                    index += 3
                    continue
                if keyword in ("STYLE", "MASK"):
                    index += 3
                    continue
                if keyword == "USE" or keyword in ("SOURCE", "FIXEDBUMP", "ORIGINAL", "WEIGHT", "PROPERTY"):
                    return
                self.problem(f"{net}: unknown wire option + {keyword}: {piece}")
            if token == ";":
                return
            if token == "(":
                closing = tokens.index(")", index)
                values = tokens[index + 1:closing]
                if len(values) not in (2, 3):
                    self.problem(f"{net}: unreadable point in {piece}")
                point = tuple(previous[i] if value == "*" else int(value) for i, value in enumerate(values[:2]))
                if previous is not None and point != previous:
                    self.wire(net, layer, width, shape, previous, point)
                previous = point
                index = closing + 1
                continue
            if token == "MASK":
                index += 2
                continue
            if previous is None:
                self.problem(f"{net}: via {token} before any point: {piece}")
            layer = self.via(net, token, previous, layer)
            index += 1
            if index < len(tokens) and re.fullmatch(r"F?[NSEW]|DO \d+", tokens[index]):
                index += 1

    def wire(self, net, layer, width, shape, start, end):
        (x0, y0), (x1, y1) = sorted([start, end])
        if y0 == y1:
            key = (net, layer, "H", y0)
            span = (x0, x1)
        elif x0 == x1:
            key = (net, layer, "V", x0)
            span = (y0, y1)
        else:
            self.problem(f"{net}: {layer} wire from {start} to {end} is neither horizontal nor vertical")
        self.wires.setdefault(key, []).append((span[0], span[1], width, shape))

    def via(self, net, name, point, layer):
        rule = self.via_rules.get(name) or technology_via(name)
        if rule is None:
            self.problem(f"{net}: via {name} is not defined in VIAS nor in the technology LEF")
        bottom, cut, top, cuts = rule
        self.vias.setdefault((net, point[0], point[1]), []).append((name, bottom, cut, top, cuts))
        return top if layer == bottom else bottom


# technology LEF: layer types, DC limits and the fixed vias
technology = {"layers": {}, "vias": {}, "temperature": None}


def read_technology(path):
    text = read_text(path)
    for name, body in re.findall(r"^LAYER (\S+)\s*\n(.*?)^END\s+\1[ \t]*$", text, flags=re.S | re.M):
        kind = re.search(r"^\s*TYPE (\S+) ;", body, flags=re.M)
        limit = None
        for line in body.splitlines():
            if "DCCURRENTDENSITY" not in line:
                continue
            match = re.match(r"\s*DCCURRENTDENSITY AVERAGE ([0-9.eE+-]+) ;(.*)", line)
            if not match:
                fail(f"{path}: {name}: DCCURRENTDENSITY in a form that this script does not read: {line.strip()}")
            limit = float(match.group(1))
            temperature = re.search(r"Tj\s*=\s*(-?\d+)\s*o?C", match.group(2))
            if temperature:
                technology["temperature"] = int(temperature.group(1))
        technology["layers"][name] = {"type": kind.group(1) if kind else None, "limit": limit}
    for name, body in re.findall(r"^VIA (\S+)(?: DEFAULT)?\s*\n(.*?)^END\s+\1[ \t]*$", text, flags=re.S | re.M):
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            elif re.match(r"\s*(RECT|POLYGON)\b", line):
                shapes.append(layer)
        technology["vias"][name] = shapes
    if not technology["layers"]:
        fail(f"{path}: no LAYER definitions")


def cut_and_metals(shapes):
    """Bottom metal, cut layer, top metal and cut count of a via given as the layers of its shapes."""
    layers = list(dict.fromkeys(shapes))
    cuts = [layer for layer in layers if technology["layers"].get(layer, {}).get("type") == "CUT"]
    metals = sorted((layer for layer in layers if layer not in cuts), key=list(technology["layers"]).index)
    if len(cuts) != 1 or len(metals) != 2:
        return None
    return metals[0], cuts[0], metals[1], shapes.count(cuts[0])


def technology_via(name):
    shapes = technology["vias"].get(name)
    if not shapes:
        return None
    rule = cut_and_metals(shapes)
    if rule is None:
        fail(f"technology via {name} does not join two metals through one cut layer")
    return rule


# macro LEF: the shapes of the supply pins, placed as in the DEF
def read_macros(paths, layout):
    masters = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1[ \t]*$", text, flags=re.S | re.M):
            size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, flags=re.M)
            origin = re.search(r"^\s*ORIGIN (-?[0-9.]+) (-?[0-9.]+) ;", body, flags=re.M)
            if not size:
                fail(f"{path}: macro {name} has no SIZE")
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END\s+\1[ \t]*$", body, flags=re.S | re.M):
                if not re.search(r"USE (POWER|GROUND)", pin_body):
                    continue
                layer = None
                for line in pin_body.splitlines():
                    found = re.match(r"\s*LAYER (\S+) ;", line)
                    if found:
                        layer = found.group(1)
                        continue
                    rect = re.match(r"\s*RECT\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*;", line)
                    if rect:
                        pins.setdefault(pin, []).append((layer, *map(float, rect.groups())))
                    elif re.match(r"\s*POLYGON\b", line):
                        fail(f"{path}: {name} {pin}: POLYGON, which this script does not read")
            masters[name] = (float(size.group(1)), float(size.group(2)),
                             tuple(map(float, origin.groups())) if origin else (0.0, 0.0), pins)
        if not masters:
            fail(f"{path}: no MACRO")
    shapes = {}
    units = layout.units
    for instance, (master, x, y, orientation) in layout.components.items():
        if master not in masters:
            continue
        width, height, origin, pins = masters[master]
        for net in NETS:
            for pin in layout.net_pins.get(net, ()):
                for layer, *rect in pins.get(pin, ()):
                    left, bottom, right, top = [round((value + origin[i % 2]) * units) for i, value in enumerate(rect)]
                    w, h = round(width * units), round(height * units)
                    if orientation == "N":
                        box = (left, bottom, right, top)
                    elif orientation == "FS":
                        box = (left, h - top, right, h - bottom)
                    elif orientation == "S":
                        box = (w - right, h - top, w - left, h - bottom)
                    elif orientation == "FN":
                        box = (w - right, bottom, w - left, top)
                    else:
                        fail(f"{layout.path}: macro {instance} in orientation {orientation}, which this script does not place")
                    shapes.setdefault((net, layer), []).append((box[0] + x, box[1] + y, box[2] + x, box[3] + y, instance, pin))
    return shapes


def feed_points(layout, net, points):
    """Checks that each feed point is the end of a met5 strap of its net; returns (x, y, width) in DEF units."""
    found = []
    for entry in points:
        if len(entry) != 3 or not isinstance(entry[0], str):
            fail(f"{arguments.sources}: {net}: unreadable feed point {entry}")
        layer, x, y = entry[0], round(entry[1] * layout.units), round(entry[2] * layout.units)
        widths = [width for key in (("H", y), ("V", x))
                  for start, end, width, _ in layout.wires.get((net, layer, *key), ())
                  if (key[0] == "H" and x in (start, end)) or (key[0] == "V" and y in (start, end))]
        if not widths:
            fail(f"{arguments.sources}: {net} feed point ({entry[1]}, {entry[2]}) is not the end of a {layer} wire of "
                 f"{net} in {layout.path}")
        found.append((layer, x, y, max(widths)))
    return found


def read_sources(layout, nets):
    data = tomllib.loads(read_text(arguments.sources))
    table = data.get("power", {}).get("sources")
    if not isinstance(table, dict):
        fail(f"{arguments.sources}: no [power.sources] table")
    feeds = {}
    for net in nets:
        if not table.get(net):
            fail(f"{arguments.sources}: no feed points for {net}")
        feeds[net] = feed_points(layout, net, table[net])
    return feeds


def prepare():
    need("sources", "power", "limits", "supply", "tech_lef")
    out = Path(arguments.out)
    read_technology(arguments.tech_lef)
    layout = Layout(arguments.def_file)
    nets = arguments.nets.split()
    for net in nets:
        if net not in NETS:
            fail(f"unknown net {net}")
    feeds = read_sources(layout, nets)

    # feed points, each a square of the strap's width at the strap's end
    for net in nets:
        volts = arguments.supply if net == "VDD" else 0.0
        with open(out / f"{net}.vsrc", "w") as stream:
            for _, x, y, width in feeds[net]:
                stream.write(f"{x / layout.units:.4f}, {y / layout.units:.4f}, {width / layout.units:.4f}, {volts:.4f}\n")

    # instance power, with the allowance for each macro added
    allowance = tomllib.loads(read_text(arguments.limits)).get("power", {}).get("macro_mw", {})
    for master, milliwatts in allowance.items():
        if not isinstance(milliwatts, (int, float)):
            fail(f"{arguments.limits}: [power] macro_mw.{master} is not a number")
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    powers = {}
    total = 0.0
    added = {}
    try:
        stream = open(arguments.power)
    except OSError as error:
        fail(f"{arguments.power}: {error.strerror}")
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        first = next(reader, None)
        if first != header:
            fail(f"{arguments.power}: header is {first}, expected {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(header):
                fail(f"{arguments.power}:{number}: {len(row)} columns")
            try:
                internal, switching, leakage, watts = map(float, row[2:])
            except ValueError:
                fail(f"{arguments.power}:{number}: unreadable power {row[2:]}")
            if not all(map(math.isfinite, (internal, switching, leakage, watts))):
                fail(f"{arguments.power}:{number}: power is not finite")
            if abs(internal + switching + leakage - watts) > 1e-9 * max(1.0, abs(watts)) + 1e-15:
                fail(f"{arguments.power}:{number}: total_w is not the sum of the other columns")
            instance, cell = row[0], row[1]
            if instance in powers:
                fail(f"{arguments.power}:{number}: {instance} given twice")
            if cell in allowance:
                watts += allowance[cell] / 1000
                added[instance] = allowance[cell]
            powers[instance] = watts
            total += watts
    if not powers:
        fail(f"{arguments.power}: no instances")
    macros = {name for name, (master, *_) in layout.components.items() if master in allowance}
    if macros != set(added):
        fail(f"{arguments.power}: macros of the layout without power: {sorted(macros - set(added))}")
    with open(out / "powers.tsv", "w") as stream:
        for instance, watts in powers.items():
            stream.write(f"{instance}\t{watts:.6e}\n")
    summary = {
        "def": str(arguments.def_file),
        "power": str(arguments.power),
        "instances": len(powers),
        "total_w": total,
        "macro_mw": added,
        "supply_v": arguments.supply,
        "nets": nets,
        "feeds": {net: [[layer, x / layout.units, y / layout.units, width / layout.units] for layer, x, y, width in feeds[net]]
                  for net in nets},
    }
    (out / "prepared.json").write_text(json.dumps(summary, indent=1) + "\n")
    print(f"grid_current: {len(powers)} instances, {total * 1000:.2f} mW with {len(added)} macro allowances, "
          f"{', '.join(f'{net} {len(feeds[net])} feed points' for net in nets)}")


def covered_width(pieces, start, end):
    """Narrowest width along [start, end] of the wires on one centre line, or None if a part is bare."""
    cuts = sorted({start, end} | {value for low, high, _, _ in pieces for value in (low, high) if start < value < end})
    narrowest = None
    for low, high in zip(cuts, cuts[1:]):
        middle = (low + high) / 2
        widths = [width for a, b, width, _ in pieces if a <= middle <= b]
        if not widths:
            return None
        narrowest = max(widths) if narrowest is None else min(narrowest, max(widths))
    return narrowest


def check():
    need("tech_lef", "slow_corner")
    out = Path(arguments.out)
    summary_path = out / "prepared.json"
    if not summary_path.exists():
        fail(f"{summary_path}: missing; run the prepare step first")
    summary = json.loads(summary_path.read_text())
    read_technology(arguments.tech_lef)
    layout = Layout(arguments.def_file)
    macro_shapes = read_macros(arguments.lef, layout)
    units = layout.units
    supply = summary["supply_v"]
    expected = summary["total_w"] / supply
    corner = re.search(r"_(-?n?\d+)C_", arguments.slow_corner)
    if not corner:
        fail(f"no temperature in the corner name {arguments.slow_corner}")
    slow_temperature = int(corner.group(1).replace("n", "-"))

    def limit(layer):
        value = technology["layers"].get(layer, {}).get("limit")
        if value is None:
            fail(f"{arguments.tech_lef}: no DCCURRENTDENSITY AVERAGE for {layer}")
        return value

    straps = {}
    vias = {}
    joins = 0
    balance = {}
    for net in summary["nets"]:
        path = out / f"{net}.current.csv"
        if not path.exists():
            fail(f"{path}: missing")
        feeds = [(round(x * units), round(y * units), round(width * units)) for _, x, y, width in summary["feeds"][net]]

        def at_feed(x, y):
            return any(abs(x - fx) <= size / 2 and abs(y - fy) <= size / 2 for fx, fy, size in feeds)

        def feed_distance(x, y):
            return min(math.hypot(x - fx, y - fy) for fx, fy, _ in feeds) / units

        fed = 0.0
        rows = 0
        with open(path) as stream:
            reader = csv.reader(stream)
            header = next(reader, None)
            if not header or len(header) != 7 or header[6] != "Current":
                fail(f"{path}: unexpected header {header}")
            for number, row in enumerate(reader, start=2):
                if len(row) != 7:
                    fail(f"{path}:{number}: {len(row)} fields")
                try:
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1 = (round(float(row[i]) * units) for i in (1, 2, 4, 5))
                    current = abs(float(row[6]))
                except ValueError:
                    fail(f"{path}:{number}: unreadable line {row}")
                rows += 1
                if at_feed(x0, y0) != at_feed(x1, y1):
                    fed += current

                # a wire piece
                if layer0 == layer1:
                    if x0 == x1 and y0 == y1:
                        fail(f"{path}:{number}: a wire of no length")
                    if y0 == y1:
                        direction, line, start, end = "H", y0, min(x0, x1), max(x0, x1)
                    elif x0 == x1:
                        direction, line, start, end = "V", x0, min(y0, y1), max(y0, y1)
                    else:
                        fail(f"{path}:{number}: a wire that is neither horizontal nor vertical")
                    width = covered_width(layout.wires.get((net, layer0, direction, line), ()), start, end)
                    if width is not None:
                        key = (net, layer0, direction, line)
                        owner = None
                    else:
                        owners = [shape for shape in macro_shapes.get((net, layer0), ())
                                  if shape[0] <= min(x0, x1) and max(x0, x1) <= shape[2]
                                  and shape[1] <= min(y0, y1) and max(y0, y1) <= shape[3]]
                        if not owners:
                            fail(f"{path}:{number}: {net} {layer0} wire from ({row[1]}, {row[2]}) to ({row[4]}, "
                                 f"{row[5]}) lies on no wire of the DEF and no supply pin of a macro")
                        left, bottom, right, top, instance, pin = owners[0]
                        width = (top - bottom) if direction == "H" else (right - left)
                        key = (net, layer0, direction, line, instance)
                        owner = f"{instance}/{pin}"
                    capacity = limit(layer0) * width / units
                    fraction = current * 1000 / capacity
                    x, y = (x0 + x1) / 2, (y0 + y1) / 2
                    rail = owner is None and all(shape == "FOLLOWPIN" for *_, shape in layout.wires[key])
                    entry = straps.setdefault(key, {"net": net, "layer": layer0, "direction": direction, "rail": rail,
                                                    "line": line / units, "owner": owner, "pieces": 0, "worst": None})
                    entry["pieces"] += 1
                    if entry["worst"] is None or fraction > entry["worst"]["fraction"]:
                        entry["worst"] = {"fraction": fraction, "current_ma": current * 1000, "limit_ma": capacity,
                                          "width": width / units, "x": x / units, "y": y / units,
                                          "feed_um": feed_distance(x, y)}
                    continue

                # a via array
                # The analysis can put the two ends of a via onto nodes up to some tens of nanometres apart, where a
                # strap meets a macro's ring off the strap's centre line; the via stands at one of them.
                if max(abs(x0 - x1), abs(y0 - y1)) > units // 10:
                    fail(f"{path}:{number}: a joint between layers at two places")
                arrays = [via for via in layout.vias.get((net, x0, y0), ()) if {via[1], via[3]} == {layer0, layer1}]
                if not arrays and (x0, y0) != (x1, y1):
                    arrays = [via for via in layout.vias.get((net, x1, y1), ()) if {via[1], via[3]} == {layer0, layer1}]
                    if arrays:
                        x0, y0 = x1, y1
                if not arrays:
                    owners = [{shape[4] for shape in macro_shapes.get((net, layer), ())
                               if shape[0] <= x0 <= shape[2] and shape[1] <= y0 <= shape[3]} for layer in (layer0, layer1)]
                    if owners[0] & owners[1]:
                        # pin shapes of one macro that overlap on two layers; the macro's own vias join them
                        joins += 1
                        continue
                    fail(f"{path}:{number}: {net} joint of {layer0} and {layer1} at ({row[1]}, {row[2]}) is no via "
                         f"of the DEF")
                cut = arrays[0][2]
                if any(via[2] != cut for via in arrays):
                    fail(f"{path}:{number}: vias of different cut layers at one place")
                cuts = sum(via[4] for via in arrays)
                per_cut = current * 1000 / cuts
                fraction = per_cut / limit(cut)
                key = (net, cut, x0, y0)
                if key in vias:
                    fail(f"{path}:{number}: {net} {cut} at ({row[1]}, {row[2]}) given twice")
                owners = sorted({shape[4] for layer in (layer0, layer1) for shape in macro_shapes.get((net, layer), ())
                                 if shape[0] <= x0 <= shape[2] and shape[1] <= y0 <= shape[3]})
                vias[key] = {"net": net, "layer": cut, "x": x0 / units, "y": y0 / units, "cuts": cuts,
                             "owner": owners[0] if owners else None,
                             "via": "+".join(via[0] for via in arrays), "current_ma": current * 1000,
                             "per_cut_ma": per_cut, "limit_ma": limit(cut), "fraction": fraction,
                             "feed_um": feed_distance(x0, y0)}
        if rows == 0:
            fail(f"{path}: no currents")
        balance[net] = fed

    # the currents out of the feed points must add up to the block's current
    for net, fed in balance.items():
        if abs(fed - expected) > 0.01 * expected:
            fail(f"{net}: the feed points carry {fed * 1000:.3f} mA, and the instance powers need "
                 f"{expected * 1000:.3f} mA")

    # every strap of the DEF must carry a figure
    judged = {key for key in straps if len(key) == 4}
    for key, pieces in layout.wires.items():
        net, layer = key[0], key[1]
        if net in summary["nets"] and layer in STRAP_LAYERS and key not in judged:
            fail(f"{net} {layer} strap on the line {key[3] / units:.3f} um has no current in the solve")

    # tables
    with open(out / "straps.tsv", "w") as stream:
        stream.write("net\tlayer\tline_um\towner\tpieces\twidth_um\tcurrent_ma\tlimit_ma\tfraction\tx_um\ty_um\tfeed_um\n")
        for entry in straps.values():
            worst = entry["worst"]
            stream.write(f"{entry['net']}\t{entry['layer']}\t{entry['line']:.3f}\t{entry['owner'] or '-'}\t"
                         f"{entry['pieces']}\t{worst['width']:.3f}\t{worst['current_ma']:.4f}\t{worst['limit_ma']:.3f}\t"
                         f"{worst['fraction']:.4f}\t{worst['x']:.3f}\t{worst['y']:.3f}\t{worst['feed_um']:.1f}\n")
    with open(out / "vias.tsv", "w") as stream:
        stream.write("net\tlayer\tx_um\ty_um\tvia\tcuts\tcurrent_ma\tper_cut_ma\tlimit_ma\tfraction\tfeed_um\n")
        for entry in vias.values():
            stream.write(f"{entry['net']}\t{entry['layer']}\t{entry['x']:.3f}\t{entry['y']:.3f}\t{entry['via']}\t"
                         f"{entry['cuts']}\t{entry['current_ma']:.4f}\t{entry['per_cut_ma']:.4f}\t{entry['limit_ma']:.3f}\t"
                         f"{entry['fraction']:.4f}\t{entry['feed_um']:.1f}\n")

    # report
    grid = [entry for entry in straps.values() if entry["owner"] is None]
    rings = [entry for entry in straps.values() if entry["owner"] is not None]
    temperature = technology["temperature"]
    lines = [
        f"grid current density of {layout.path}",
        f"power {summary['power']}: {summary['instances']} instances, {summary['total_w'] * 1000:.2f} mW with "
        f"{len(summary['macro_mw'])} macro allowances; {expected * 1000:.2f} mA at {supply:.2f} V",
        "feed points: " + ", ".join(f"{net} {len(summary['feeds'][net])}" for net in summary["nets"])
        + "; current out of them: " + ", ".join(f"{net} {fed * 1000:.2f} mA" for net, fed in balance.items()),
        f"limits: DCCURRENTDENSITY AVERAGE of {arguments.tech_lef}, for the average current at Tj = "
        f"{temperature if temperature is not None else '(not stated)'} C; note that the slow corner "
        f"{arguments.slow_corner} is at {slow_temperature} C",
        "",
    ]

    def noun(entry):
        return f"pin of {entry['owner']}" if entry["owner"] else "rail" if entry["rail"] else "strap"

    def strap_line(title, entry):
        worst = entry["worst"]
        where = "x" if entry["direction"] == "V" else "y"
        return (f"{title:<16} {worst['fraction']:6.3f} of its limit, {worst['current_ma']:.3f} mA of {worst['limit_ma']:.3f} mA "
                f"({worst['width']:.3f} um), {entry['net']} {noun(entry)} at {where} = {entry['line']:.3f}, worst at "
                f"({worst['x']:.2f}, {worst['y']:.2f}), {worst['feed_um']:.1f} um from a feed point")

    def via_line(title, entry):
        cuts = f"{entry['cuts']} cut" + ("s" if entry["cuts"] > 1 else "")
        pins = f" on the pins of {entry['owner']}" if entry["owner"] else ""
        return (f"{title:<16} {entry['fraction']:6.3f} of its limit, {entry['per_cut_ma']:.3f} mA per cut of "
                f"{entry['limit_ma']:.3f} mA ({cuts}, {entry['current_ma']:.3f} mA), {entry['net']} at "
                f"({entry['x']:.2f}, {entry['y']:.2f}){pins}, {entry['feed_um']:.1f} um from a feed point")

    for layer in STRAP_LAYERS:
        chosen = [entry for entry in grid if entry["layer"] == layer]
        if not chosen:
            fail(f"no {layer} strap in the solve")
        lines.append(strap_line(f"worst {layer} strap", max(chosen, key=lambda entry: entry["worst"]["fraction"])))
    cut_layers = sorted({entry["layer"] for entry in vias.values()}, key=lambda name: list(technology["layers"]).index(name))
    if "via4" not in cut_layers:
        fail("no via4 in the solve")
    for layer in cut_layers:
        lines.append(via_line(f"worst {layer}", max((entry for entry in vias.values() if entry["layer"] == layer),
                                                     key=lambda entry: entry["fraction"])))

    # the first via4 along the strap from each feed point
    first = []
    for net in summary["nets"]:
        candidates = [entry for entry in vias.values() if entry["net"] == net and entry["layer"] == "via4"]
        for _, x, y, _ in summary["feeds"][net]:
            along = [entry for entry in candidates if entry["y"] == y or entry["x"] == x]
            if not along:
                fail(f"{net}: no via4 on the strap of the feed point ({x}, {y})")
            first.append(min(along, key=lambda entry: abs(entry["x"] - x) + abs(entry["y"] - y)))
    lines.append(via_line("via4 at a feed", max(first, key=lambda entry: entry["fraction"])))
    lines.append("")

    rows = [("layer", "shapes", "limit", "worst mA", "fraction", "place (um)", "net", "from feed")]
    for layer in [name for name in technology["layers"] if any(entry["layer"] == name for entry in grid)]:
        chosen = [entry for entry in grid if entry["layer"] == layer]
        entry = max(chosen, key=lambda item: item["worst"]["fraction"])
        worst = entry["worst"]
        kind = "rails" if all(item["rail"] for item in chosen) else "straps"
        rows.append((f"{layer} {kind}", str(len(chosen)), f"{limit(layer)} mA/um", f"{worst['current_ma']:.3f}",
                     f"{worst['fraction']:.3f}", f"({worst['x']:.2f}, {worst['y']:.2f})", entry["net"],
                     f"{worst['feed_um']:.1f}"))
    for layer in cut_layers:
        chosen = [entry for entry in vias.values() if entry["layer"] == layer]
        entry = max(chosen, key=lambda item: item["fraction"])
        rows.append((f"{layer} arrays", str(len(chosen)), f"{limit(layer)} mA/cut", f"{entry['per_cut_ma']:.3f}",
                     f"{entry['fraction']:.3f}", f"({entry['x']:.2f}, {entry['y']:.2f})", entry["net"],
                     f"{entry['feed_um']:.1f}"))
    for layer in sorted({entry["layer"] for entry in rings}):
        chosen = [entry for entry in rings if entry["layer"] == layer]
        entry = max(chosen, key=lambda item: item["worst"]["fraction"])
        worst = entry["worst"]
        rows.append((f"{layer} macro pins", str(len(chosen)), f"{limit(layer)} mA/um", f"{worst['current_ma']:.3f}",
                     f"{worst['fraction']:.3f}", f"({worst['x']:.2f}, {worst['y']:.2f})", entry["net"],
                     f"{worst['feed_um']:.1f}"))
    widths = [max(len(row[i]) for row in rows) for i in range(len(rows[0]))]
    for row in rows:
        lines.append("  ".join(value.ljust(widths[i]) if i in (0, 5, 6) else value.rjust(widths[i])
                               for i, value in enumerate(row)).rstrip())
    lines.append("")
    lines.append(f"{joins} joints between overlapping supply pins of a macro lie inside the macro and are not judged")

    over = sorted([(entry["worst"]["fraction"], strap_line(f"{entry['layer']} {noun(entry).split()[0]}", entry))
                   for entry in straps.values()
                   if entry["worst"]["fraction"] > 1.0]
                  + [(entry["fraction"], via_line(entry["layer"], entry)) for entry in vias.values() if entry["fraction"] > 1.0],
                  reverse=True)
    if over:
        lines.append(f"FAIL: {len(over)} over the limit")
        lines.extend(f"  {text}" for _, text in over[:20])
    else:
        lines.append("PASS: every strap and via within its limit")
    report = "\n".join(lines) + "\n"
    (out / "report.txt").write_text(report)
    print(report, end="")
    sys.exit(1 if over else 0)


if arguments.step == "prepare":
    prepare()
else:
    check()
