#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

EDGES = ("north", "south", "west", "east")
DIRECTIONS = {"input": "in", "output": "out", "inout": "inout"}


def parse_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no PINS section")
    pins = []
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if not place:
            sys.exit(f"{path}: pin {name} is not placed")
        x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
        if orient != "N":
            sys.exit(f"{path}: pin {name} has orientation {orient}, which this script does not turn")
        shapes = []
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
            shapes.append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        if not shapes:
            sys.exit(f"{path}: pin {name} has no shape")
        pins.append({"name": name, "direction": direction.group(1).lower() if direction else "",
                     "use": use.group(1).lower() if use else "signal", "shapes": shapes})
    return units, die, pins


def edges_of(shape, die):
    _, x1, y1, x2, y2 = shape
    found = []
    if y2 == die[3]:
        found.append("north")
    if y1 == die[1]:
        found.append("south")
    if x1 == die[0]:
        found.append("west")
    if x2 == die[2]:
        found.append("east")
    return found


def sdc_commands(path):
    joined = re.sub(r"\\\n\s*", " ", Path(path).read_text())
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def port_names(text):
    names = []
    for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text):
        names.extend(group.split())
    return names


def number(text):
    return f"{float(text):g}"


def read_budgets(path):
    budgets = {}
    constants = {}
    for command in sdc_commands(path):
        word = command.split()[0]
        if word == "create_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            period = re.search(r"-period (\S+)", command).group(1)
            for port in port_names(command):
                budgets.setdefault(port, []).append(f"clock {name} {number(period)}")
        elif word == "create_generated_clock":
            name = re.search(r"-name (\S+)", command).group(1)
            master = re.search(r"-master_clock \[get_clocks \{([^}]*)\}\]", command)
            target = re.search(r"(\[get_ports \{[^}]*\}\])\s*$", command)
            if target:
                for port in port_names(target.group(1)):
                    budgets.setdefault(port, []).append(f"clock {name}" + (f" from {master.group(1)}" if master else ""))
        elif word == "set_case_analysis":
            value = command.split()[1]
            for port in port_names(command):
                constants[port] = f"constant {value}"
        elif word in ("set_input_delay", "set_output_delay") and " -max" in command:
            value = command.split()[1]
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", command)
            edge = " fall" if "-clock_fall" in command else ""
            for port in port_names(command):
                budgets.setdefault(port, []).append(f"{clock.group(1) if clock else 'no clock'}{edge} {number(value)}")
        elif word == "set_max_delay" and "-from" in command:
            source = command.split("-from", 1)[1].split("-to", 1)[0]
            for port in port_names(source):
                budgets.setdefault(port, []).append("asynchronous")
    cells = {}
    for port in set(budgets) | set(constants):
        if port in constants:
            cells[port] = constants[port]
        else:
            cells[port] = ", ".join(sorted(set(budgets[port]), key=budgets[port].index))
    return cells


def simple_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def microns(value, units):
    return f"{value / units:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    units, die, pins = parse_def(arguments.design)
    modes = []
    budgets = {}
    for item in arguments.sdc:
        mode, _, path = item.partition("=")
        modes.append(mode)
        budgets[mode] = read_budgets(path)

    signals = {edge: [] for edge in EDGES}
    supplies = []
    for pin in pins:
        if pin["use"] in ("power", "ground"):
            supplies.append(pin)
            continue
        if len(pin["shapes"]) != 1:
            sys.exit(f"{arguments.design}: signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        edges = edges_of(shape, die)
        if len(edges) != 1:
            sys.exit(f"{arguments.design}: pin {pin['name']} touches {edges or 'no edge'} of the die")
        layer, x1, y1, x2, y2 = shape
        signals[edges[0]].append((pin, layer, (x1 + x2) / 2, (y1 + y2) / 2))

    width = (die[2] - die[0]) / units
    height = (die[3] - die[1]) / units
    title = "Peppermint-RX pin order"
    lines = ["=" * len(title), title, "=" * len(title), ""]
    lines += [
        "This page is generated by ``make handoff``, which runs ``scripts/pin_order.py`` on the routed DEF and the",
        "hand-off constraints and fails when the result differs from this page. Edit the floorplan or the",
        "constraints, never this page.",
        "",
        f"The block is {width:g} um wide and {height:g} um tall, with its origin at the lower left corner of the die.",
        "Coordinates are the centres of the pin shapes in um. Pins on the north and south edges are listed from west",
        "to east, and pins on the west and east edges from north to south.",
        "",
        "Each mode column gives the clock of the port's external delay and that delay in ns, as the hand-off",
        "constraints of the mode set it with ``-max``. A clock port gives its clock and period. ``constant`` marks",
        "a port held by case analysis, ``asynchronous`` a reset that is bounded by a maximum delay only, and",
        "``untimed`` a port that the mode leaves unconstrained.",
        "",
    ]
    header = ["Order", "Pin", "Dir", "Layer", "X", "Y"] + modes
    for edge in EDGES:
        if edge in ("north", "south"):
            ordered = sorted(signals[edge], key=lambda item: (item[2], item[0]["name"]))
        else:
            ordered = sorted(signals[edge], key=lambda item: (-item[3], item[0]["name"]))
        heading = f"{edge.capitalize()} edge"
        lines += [heading, "=" * len(heading), ""]
        if not ordered:
            lines += ["No signal pins.", ""]
            continue
        rows = []
        for order, (pin, layer, x, y) in enumerate(ordered, 1):
            rows.append([order, f"``{pin['name']}``", DIRECTIONS.get(pin["direction"], pin["direction"]), layer, microns(x, units), microns(y, units)]
                        + [budgets[mode].get(pin["name"], "untimed") for mode in modes])
        lines += simple_table(header, rows) + [""]

    lines += ["Supplies", "========", ""]
    lines += ["The supply pins are straps that run across the block and end on the west and east edges.", ""]
    rows = []
    for pin in sorted(supplies, key=lambda item: item["name"]):
        layers = sorted({shape[0] for shape in pin["shapes"]})
        spans = [shape for shape in pin["shapes"] if "west" in edges_of(shape, die) and "east" in edges_of(shape, die)]
        centres = sorted((shape[2] + shape[4]) / 2 for shape in spans)
        rows.append([f"``{pin['name']}``", pin["use"], ", ".join(layers), len(spans),
                     microns(centres[0], units) if centres else "-", microns(centres[-1], units) if centres else "-"])
    lines += simple_table(["Pin", "Use", "Layer", "Straps", "Lowest Y", "Highest Y"], rows) + [""]

    Path(arguments.out).write_text("\n".join(lines))


if __name__ == "__main__":
    main()
