#!/usr/bin/env python3
import argparse
import fnmatch
import hashlib
import json
import re
import sys
from pathlib import Path

# ports that a timing view carries without a data arc, with the reason
# A clock port must still be the related pin of some other port's arc in the same view.
NO_ARC = [
    ("clk_hi", "*", "clock", "core clock source, related pin of the core ports' checks and arcs"),
    ("clk_lo", "*", "clock", "core clock source, related pin of the core ports' checks and arcs"),
    ("clk_sys", "*", "clock", "system clock, related pin of the APB, pass-through and reset checks"),
    ("clk_scan", "func_*", "static", "test_mode is 0, so both test muxes pass the functional clocks and clk_scan "
                                     "reaches no register"),
    ("test_mode", "func_*", "static", "held at 0 by case analysis in the functional modes"),
    ("scan_out[*]", "func_*", "static", "driven low while test_mode is 0"),
    ("apb_paddr[0]", "*", "static", "bits 1:0 of the byte address are ignored"),
    ("apb_paddr[1]", "*", "static", "bits 1:0 of the byte address are ignored"),
]

# the clock that the ADC ports must be timed against in each mode's views
CORE_CLOCK = {"func_hi": "clk_hi", "func_lo": "clk_lo"}
ADC_PORTS = "adc_*"

# entries that describe the cell rather than a path between two of its ports
NOT_DATA = {"min_pulse_width", "minimum_period", "max_clock_tree_path", "min_clock_tree_path"}

# process, supply and temperature of each corner name, and the order of the processes from fast to slow
PROCESS_ORDER = {"ff": 0, "tt": 1, "ss": 2}
CORNER_PATTERN = re.compile(r"^(ss|tt|ff)_(n?)(\d+)C_(\d)v(\d+)$")

# The hand-off constraints of each corner, timed again, must give the flow's own figures of that corner to the
# rounding of its reports. They fix each port budget's reference register as the flow chose it there.
FLOW_TOLERANCE_NS = 0.005
# Sign-off extracts its own parasitics, which differ from the flow's by up to 0.32 ns of slack on one path over
# long wires (route-22, func_lo at ss: an SRAM port gate's enable from apb_psel, 3.355 ns in the flow and 3.677 ns
# at sign-off, 0.28 ns of it the extraction). The hand-off constraints are therefore held to sign-off's figures only
# as timed on sign-off's parasitics. What is left is the timer and the reference register of each port budget.
SIGNOFF_TOLERANCE_NS = 0.25

# the supply net of each LEF pin use, for the netlist of chip LVS
SUPPLY_NETS = {"power": "VDD", "ground": "VSS"}

# escaped identifiers end at white space and may hold any other character, a semicolon too
IDENTIFIER = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
STATEMENT = re.compile(r"[^;\\]*(?:\\\S+\s[^;\\]*)*;")
INSTANCE = re.compile(rf"\s*({IDENTIFIER})\s*({IDENTIFIER})\s*\((.*)\)\s*;\s*$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(((?:\\\S+\s|[^()\\])*)\)\s*(?:,|$)", re.S)
DECLARATION = re.compile(r"\s*(input|output|inout|wire|assign)\b")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    step = 1 if high >= low else -1
    return [f"{name}[{index}]" for index in range(low, high + step, step)]


def netlist_ports(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module {re.escape(top)}\b(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"{path}: no module {top}")
    ports = {}
    for direction, high, low, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", module.group(1), re.M):
        width = (int(high), int(low)) if high else None
        for name in names.split(","):
            for bit in bits(name.strip(), width):
                ports[bit] = direction
    if not ports:
        sys.exit(f"{path}: module {top} has no ports")
    return ports


def specified_edges(path):
    text = Path(path).read_text()
    section = re.search(r"^Ports\n=+\n(.*?)(?:^\S[^\n]*\n=+\n)", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no Ports section")
    rows = re.split(r"^\s*\* - ", section.group(1), flags=re.M)[1:]
    header = None
    edges = {}
    for row in rows:
        cells = [cell.strip() for cell in re.split(r"^\s*-(?: |$)", row, flags=re.M)]
        if header is None:
            header = cells
            continue
        cell = dict(zip(header, cells))
        for name in re.findall(r"``([^`]+)``", cell["Port"]):
            edges[name] = cell["Edge"]
    if not edges:
        sys.exit(f"{path}: the port table gives no edges")
    return edges


def lef_pins(path, top):
    text = Path(path).read_text()
    macro = re.search(rf"^MACRO {re.escape(top)}\n(.*?)^END {re.escape(top)}", text, re.M | re.S)
    if not macro:
        sys.exit(f"{path}: no MACRO {top}")
    size = re.search(r"SIZE (\S+) BY (\S+) ;", macro.group(1))
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\n", macro.group(1), re.M | re.S):
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *[float(value) for value in words[1:5]]))
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1).lower() if use else "signal", "shapes": shapes}
    return width, height, pins


def pin_edges(shapes, width, height):
    found = set()
    for _, x1, y1, x2, y2 in shapes:
        if abs(y2 - height) < 0.001:
            found.add("north")
        if abs(y1) < 0.001:
            found.add("south")
        if abs(x1) < 0.001:
            found.add("west")
        if abs(x2 - width) < 0.001:
            found.add("east")
    return found


def liberty_groups(text):
    for match in re.finditer(r"(\w+)\s*\(\s*\"?([^\"()]*)\"?\s*\)\s*\{", text):
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2), text[match.end():index - 1]


def liberty_view(path, top):
    text = Path(path).read_text()
    library = re.search(r"^library\s*\(\s*\"?([^\"()]+)\"?\s*\)", text, re.M)
    attributes = {key: float(value) for key, value in
                  re.findall(r"^\s*(nom_voltage|nom_temperature)\s*:\s*(\S+?)\s*;", text, re.M)}
    cell = re.search(rf"^\s*cell\s*\(\s*\"?{re.escape(top)}\"?\s*\)\s*\{{", text, re.M)
    if not cell:
        sys.exit(f"{path}: no cell {top}")
    pins = {}
    for kind, name, body in liberty_groups(text[cell.end():]):
        if kind != "pin":
            continue
        direction = re.search(r"^\s*direction\s*:\s*(\w+)", body, re.M)
        arcs = []
        for timing_kind, _, timing in liberty_groups(body):
            if timing_kind != "timing":
                continue
            related = re.search(r"related_pin\s*:\s*\"([^\"]+)\"", timing)
            arc_type = re.search(r"timing_type\s*:\s*(\w+)", timing)
            first = re.search(r"cell_rise\s*\([^)]*\)\s*\{\s*values\s*\(\s*\"([-\d.eE]+)", timing)
            arcs.append({"related": related.group(1) if related else "",
                         "type": arc_type.group(1) if arc_type else "combinational",
                         "delay": float(first.group(1)) if first else None})
        pins[name] = {"direction": direction.group(1) if direction else "", "arcs": arcs}
    return (library.group(1) if library else ""), attributes, pins


def check_lef(folder, top, ports, edges):
    width, height, pins = lef_pins(folder / f"{top}.lef", top)
    print(f"abstract: {top}.lef, {width:g} um by {height:g} um, {len(pins)} pins")
    for port, direction in ports.items():
        base = port.split("[")[0]
        if base not in edges:
            fail(f"{port}: no edge in the port table of the interface specification")
            continue
        if port not in pins:
            fail(f"{port}: missing from {top}.lef")
            continue
        pin = pins[port]
        if pin["direction"] != direction:
            fail(f"{port}: {pin['direction']} in {top}.lef, {direction} in the netlist")
        found = pin_edges(pin["shapes"], width, height)
        if found != {edges[base]}:
            fail(f"{port}: on the {' and '.join(sorted(found)) or 'no'} edge in {top}.lef, "
                 f"the specification puts it on the {edges[base]} edge")
    for name, pin in pins.items():
        if name not in ports and pin["use"] not in ("power", "ground"):
            fail(f"{name}: in {top}.lef but not a port of the netlist")
    if not any(pin["use"] == "power" for pin in pins.values()) or not any(pin["use"] == "ground" for pin in pins.values()):
        fail(f"{top}.lef has no power or no ground pin")


def corner_figures(corner):
    match = CORNER_PATTERN.match(corner)
    if not match:
        sys.exit(f"corner {corner}: name not understood")
    process, negative, temperature, volts, fraction = match.groups()
    return process, float(f"{volts}.{fraction}"), -float(temperature) if negative else float(temperature)


def check_views(folder, top, ports, view_modes, corners):
    used = set()
    for mode in view_modes:
        output_delay = {}
        for corner in corners:
            name = f"{top}_{mode}_{corner}.lib"
            path = folder / name
            if not path.exists():
                fail(f"{name}: missing")
                continue
            library, attributes, pins = liberty_view(path, top)
            _, voltage, temperature = corner_figures(corner)
            if library != f"{top}_{mode}_{corner}":
                fail(f"{name}: library is named {library}")
            if attributes.get("nom_voltage") != voltage or attributes.get("nom_temperature") != temperature:
                fail(f"{name}: written at {attributes.get('nom_voltage')} V and {attributes.get('nom_temperature')} C, "
                     f"not at {voltage:g} V and {temperature:g} C")
            related = {arc["related"] for pin in pins.values() for arc in pin["arcs"] if arc["type"] not in NOT_DATA}
            adc_clocks = {arc["related"] for port, pin in pins.items() if fnmatch.fnmatchcase(port, ADC_PORTS)
                          for arc in pin["arcs"] if arc["type"] not in NOT_DATA}
            if mode in CORE_CLOCK and adc_clocks != {CORE_CLOCK[mode]}:
                fail(f"{name}: the ADC ports are timed against {', '.join(sorted(adc_clocks)) or 'no clock'}, "
                     f"not {CORE_CLOCK[mode]} alone")
            exempt = 0
            for port, direction in ports.items():
                if port not in pins:
                    fail(f"{name}: port {port} is missing")
                    continue
                pin = pins[port]
                if pin["direction"] != direction:
                    fail(f"{name}: {port} is {pin['direction']}, the netlist has {direction}")
                data = [arc for arc in pin["arcs"] if arc["type"] not in NOT_DATA and arc["related"] != port]
                reasons = [entry for entry in NO_ARC
                           if fnmatch.fnmatchcase(port, entry[0].replace("[", "[[]")) and fnmatch.fnmatchcase(mode, entry[1])]
                if data and reasons:
                    fail(f"{name}: {port} has {len(data)} arcs but is listed without one ({reasons[0][3]})")
                elif not data and not reasons:
                    fail(f"{name}: {port} has no timing arc and no listed reason")
                elif reasons:
                    used.add(reasons[0])
                    exempt += 1
                    if reasons[0][2] == "clock" and port not in related:
                        fail(f"{name}: clock {port} is the related pin of no arc")
            for pin in pins.values():
                for arc in pin["arcs"]:
                    if arc["type"] in ("rising_edge", "falling_edge") and arc["delay"] is not None:
                        output_delay.setdefault(corner, []).append(arc["delay"])
            print(f"timing view: {name}, {len(ports)} ports, {exempt} without arcs for a listed reason")
        # the fast view must not carry the slow corner's clock-to-output delays
        means = {corner: sum(values) / len(values) for corner, values in output_delay.items() if values}
        ranked = sorted(means, key=lambda corner: means[corner])
        expected = sorted(means, key=lambda corner: PROCESS_ORDER[corner_figures(corner)[0]])
        figures = ", ".join(f"{corner} {means[corner]:.3f}" for corner in expected)
        if len(means) != len(corners) or ranked != expected:
            fail(f"{mode}: mean clock-to-output delay by corner out of order ({figures} ns)")
        else:
            print(f"timing views of {mode}: mean clock-to-output {figures} ns")
    for entry in NO_ARC:
        if entry not in used:
            fail(f"listed reason for {entry[0]} in {entry[1]} matches no port without arcs")


def check_sdc(folder, top, modes, corners):
    for name in [f"{top}_{mode}_{corner}.sdc" for mode in modes for corner in corners]:
        path = folder / name
        if not path.exists():
            fail(f"{name}: missing")
            continue
        text = path.read_text()
        for number, line in enumerate(text.splitlines(), 1):
            command = line.split("#", 1)[0].strip()
            if re.match(r"(source|package|load|exec|open|namespace|proc)\b", command) or "/opt/" in command:
                fail(f"{name}:{number}: reads another file or defines commands: {command[:80]}")
        if not re.search(r"^create_clock ", text, re.M):
            fail(f"{name}: defines no clock")
        print(f"constraints: {name}, {len(text.splitlines())} lines, stands alone")


def flow_figures(path):
    text = Path(path).read_text()
    design = re.search(r"^design setup WNS (\S+) TNS \S+, hold WNS (\S+) TNS", text, re.M)
    electrical = re.search(r"^design slew violations (\d+), capacitance violations (\d+), fanout violations (\d+)",
                           text, re.M)
    open_ends = re.search(r"^check_setup: (\d+) open", text, re.M)
    if not design or not electrical or not open_ends:
        return None
    return {"setup": float(design.group(1)), "hold": float(design.group(2).rstrip(",")),
            "electrical": tuple(int(value) for value in electrical.groups()), "open": int(open_ends.group(1))}


def check_timing(folder, top, modes, corners, final, signoff_report, design):
    signoff = None
    report = Path(signoff_report)
    if report.exists():
        content = json.loads(report.read_text())
        digest = hashlib.sha256(Path(design).read_bytes()).hexdigest()
        recorded = {Path(key).name: value for key, value in content.get("inputs", {}).items()}
        if recorded.get(Path(design).name) == digest:
            signoff = content.get("figures", {})
            print(f"reference: {report} on this layout, within {SIGNOFF_TOLERANCE_NS} ns on its own parasitics, "
                  f"and the flow's reports")
        else:
            print(f"reference: {report} is for another layout and is not used, only the flow's reports")
    else:
        print(f"reference: no sign-off report at {report}, only the flow's reports")
    print(f"flow's reports: {final}/timing_*.rpt, within {FLOW_TOLERANCE_NS} ns, each corner with its own constraints")

    # each side: the hand-off constraints on the flow's parasitics, the flow's report, the hand-off constraints on
    # sign-off's parasitics, sign-off
    columns = f"{'hand-off':>8} {'flow':>8} {'on rc':>8} {'sign-off':>8}"
    print(f"{'':<25} {'setup':<35}   hold")
    print(f"{'mode':<11} {'corner':<13} {columns}   {columns}")
    for mode in modes:
        for corner in corners:
            tag = f"{mode}_{corner}"
            handoff_path = folder / "timing" / f"timing_{tag}.rpt"
            flow_path = Path(final) / f"timing_{tag}.rpt"
            if not handoff_path.exists() or not flow_path.exists():
                fail(f"{tag}: missing {handoff_path if not handoff_path.exists() else flow_path}")
                continue
            handoff, flow = flow_figures(handoff_path), flow_figures(flow_path)
            if handoff is None or flow is None:
                fail(f"{tag}: a timing report has no design summary")
                continue
            on_signoff = None
            if signoff is not None:
                signoff_path = folder / "timing" / "signoff_parasitics" / f"timing_{tag}.rpt"
                if not signoff_path.exists():
                    fail(f"{tag}: missing {signoff_path}, the hand-off constraints on sign-off's parasitics")
                else:
                    on_signoff = flow_figures(signoff_path)
                    if on_signoff is None:
                        fail(f"{tag}: {signoff_path} has no design summary")
            row = {side: [handoff[side], flow[side], None, None] for side in ("setup", "hold")}
            for side in ("setup", "hold"):
                if abs(handoff[side] - flow[side]) > FLOW_TOLERANCE_NS + 1e-9:
                    fail(f"{tag}: {side} WNS {handoff[side]:.3f} ns with the hand-off constraints, "
                         f"{flow[side]:.3f} ns in the flow's report")
                if signoff is None:
                    continue
                key = f"{side}_slack_{tag}_ns"
                if key not in signoff:
                    fail(f"{tag}: the sign-off report has no {key}")
                    continue
                row[side][3] = signoff[key]
                if on_signoff is None:
                    continue
                row[side][2] = on_signoff[side]
                if abs(on_signoff[side] - signoff[key]) > SIGNOFF_TOLERANCE_NS:
                    fail(f"{tag}: {side} WNS {on_signoff[side]:.3f} ns with the hand-off constraints on sign-off's "
                         f"parasitics, {signoff[key]:.3f} ns at sign-off")
            if handoff["open"]:
                fail(f"{tag}: {handoff['open']} unconstrained endpoints with the hand-off constraints")
            if handoff["electrical"] != flow["electrical"]:
                fail(f"{tag}: slew, capacitance and fanout violations {handoff['electrical']} "
                     f"with the hand-off constraints, {flow['electrical']} in the flow's report")
            cells = [" ".join(f"{value:8.3f}" if value is not None else f"{'-':>8}" for value in row[side])
                     for side in ("setup", "hold")]
            print(f"{mode:<11} {corner:<13} {'   '.join(cells)}")


def lef_supply_pins(paths):
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS ([^;]+?)\s*;", body, re.M)
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE (\w+)", pin_body, re.M)
                if use and use.group(1).lower() in SUPPLY_NETS:
                    pins[pin] = SUPPLY_NETS[use.group(1).lower()]
            masters[name] = {"class": kind.group(1) if kind else "", "supply": pins}
    if not masters:
        sys.exit(f"no MACRO in {', '.join(paths)}")
    return masters


def def_components(path):
    text = Path(path).read_text()
    section = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"{path}: no COMPONENTS section")
    components = {}
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M):
        components[re.sub(r"\\(.)", r"\1", name)] = master
    if len(components) != int(section.group(1)):
        sys.exit(f"{path}: COMPONENTS gives {section.group(1)}, {len(components)} read")
    return components


def identifier(token):
    return token[1:].rstrip() if token.startswith("\\") else token


def netlist_instances(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module {re.escape(top)}\b.*?\);\n(.*?)^endmodule", text, re.M | re.S)
    if not module:
        sys.exit(f"{path}: no module {top}")
    instances = {}
    for match in STATEMENT.finditer(module.group(1)):
        statement = match.group(0)
        if DECLARATION.match(statement):
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            fail(f"{path.name}: statement not understood: {statement.strip()[:80]}")
            continue
        master, name, body = instance.groups()
        connections = {}
        position = 0
        while position < len(body) and body[position:].strip():
            connection = CONNECTION.match(body, position)
            if not connection:
                fail(f"{path.name}: connection of {identifier(name)} not understood: {body[position:].strip()[:80]}")
                break
            connections[connection.group(1)] = identifier(connection.group(2).strip())
            position = connection.end()
        instances[identifier(name)] = (master, connections)
    rest = STATEMENT.sub("", module.group(1)).strip()
    if rest:
        fail(f"{path.name}: text outside statements: {rest[:80]}")
    return instances


def check_supply(folder, top, ports, lefs):
    name = f"{top}_supply.v"
    path = folder / name
    masters = lef_supply_pins(lefs)
    components = def_components(folder / f"{top}.def")
    supplied = {}
    for instance, master in components.items():
        if master not in masters:
            fail(f"{top}.def: {instance} is a {master}, which no LEF given defines")
        elif masters[master]["supply"]:
            supplied[instance] = master

    supply_ports = netlist_ports(path, top)
    for port, direction in ports.items():
        if supply_ports.get(port) != direction:
            fail(f"{name}: port {port} is {supply_ports.get(port, 'missing')}, {direction} in {top}.v")
    for port in SUPPLY_NETS.values():
        if supply_ports.get(port) != "inout":
            fail(f"{name}: supply port {port} is {supply_ports.get(port, 'missing')}, not inout")
    for port in sorted(set(supply_ports) - set(ports) - set(SUPPLY_NETS.values())):
        fail(f"{name}: port {port} is not in {top}.v")

    instances = netlist_instances(path, top)
    connected = 0
    for instance, master in supplied.items():
        if instance not in instances:
            fail(f"{name}: {instance} ({master}) of the DEF is missing")
            continue
        cell, connections = instances[instance]
        if cell != master:
            fail(f"{name}: {instance} is a {cell}, the DEF places a {master}")
            continue
        for pin, net in masters[master]["supply"].items():
            if pin not in connections:
                fail(f"{name}: {instance} ({master}) has no connection on {pin}")
            elif connections[pin] != net:
                fail(f"{name}: {instance} ({master}) has {pin} on {connections[pin] or 'nothing'}, not {net}")
            else:
                connected += 1
    for instance in sorted(set(instances) - set(components)):
        fail(f"{name}: {instance} is not in the DEF")
    written = sum(1 for instance in instances if instance in supplied)
    if written != len(supplied):
        fail(f"{name}: {written} of the DEF's {len(supplied)} instances with supply pins")

    classes = {}
    for master in supplied.values():
        kind = masters[master]["class"]
        classes[kind] = classes.get(kind, 0) + 1
    figures = ", ".join(f"{count} {kind}" for kind, count in sorted(classes.items()))
    print(f"supply netlist: {name}, {len(instances)} instances, {written} of the DEF's {len(supplied)} with supply "
          f"pins (by LEF class {figures}), {connected} supply pins on VDD and VSS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--folder", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--view-modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--final-timing", required=True)
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--def", dest="design", required=True)
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()

    folder = Path(arguments.folder)
    top = arguments.top
    required = [f"{top}.odb", f"{top}.def", f"{top}.gds", f"{top}.lef", f"{top}.v", f"{top}_supply.v"]
    required += [f"{top}_{corner}.spef" for corner in arguments.corners.split()]
    for name in required:
        if not (folder / name).exists() or (folder / name).stat().st_size == 0:
            fail(f"{name}: missing or empty")
    if not (folder / f"{top}.v").exists():
        print("HANDOFF FAIL")
        return 1

    ports = netlist_ports(folder / f"{top}.v", top)
    print(f"netlist: {top}.v, {len(ports)} port bits")
    check_lef(folder, top, ports, specified_edges(arguments.interface))
    check_supply(folder, top, ports, arguments.lef)
    check_views(folder, top, ports, arguments.view_modes.split(), arguments.corners.split())
    check_sdc(folder, top, arguments.modes.split(), arguments.corners.split())
    check_timing(folder, top, arguments.modes.split(), arguments.corners.split(), arguments.final_timing,
                 arguments.signoff_report, arguments.design)

    print(f"HANDOFF {'FAIL' if failures else 'PASS'}: {len(failures)} problems")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
