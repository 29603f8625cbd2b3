#!/usr/bin/env python3
"""Maps a metal-only change onto the spare cells of a routed layout.

The change (a Python file, see eco/*/change.py) names the existing nets that it reads by their function, the
new registers with their spare group, the registers whose data pin moves, and the gates between them. Each
function is looked up among the nets of the layout by its signature; a gate takes the free spare of its cell
that stands nearest to the pins it connects. The result is the list of pin connections that the layout stage
makes, the nets that change, and the spares used and left.
"""
import argparse
import importlib.util
import math
import re
import sys

import netlist_logic

KIT = "sky130_fd_sc_hd__"
SPARE = re.compile(r"spare_(\d+)_")


class Design:
    """Functions over the cut points of a netlist, as signatures."""

    def __init__(self, logic):
        self.logic = logic
        self.mask = logic.mask

    def port(self, name):
        return self.logic.random_value(f"port:{name}")

    def reg(self, name):
        return self.logic.random_value(f"reg:{name}:Q")

    def port_bus(self, name, width):
        return [self.port(f"{name}[{bit}]") for bit in range(width)]

    def reg_bus(self, name, width):
        return [self.reg(f"{name}[{bit}]") for bit in range(width)]

    def all_zero(self, bits):
        result = self.mask
        for bit in bits:
            result &= ~bit
        return result & self.mask

    def any(self, bits):
        result = 0
        for bit in bits:
            result |= bit
        return result & self.mask

    def equal(self, bits, value):
        result = self.mask
        for index, bit in enumerate(bits):
            result &= bit if value >> index & 1 else ~bit
        return result & self.mask

    def from_gray(self, bits):
        binary = list(bits)
        for index in range(len(bits) - 2, -1, -1):
            binary[index] = binary[index + 1] ^ bits[index]
        return binary

    def pin_net(self, instance_of, pin):
        """An existing net by structure: the net on a pin of a register's flop."""
        return ("pin", instance_of, pin)

    def subtract(self, left, right):
        result = []
        borrow = 0
        for a, b in zip(left, right):
            result.append((a ^ b ^ borrow) & self.mask)
            borrow = ((~a & b) | (~(a ^ b) & borrow)) & self.mask
        return result


def def_name(name):
    """A netlist name as the layout's DEF writes it: hierarchical names escape their brackets."""
    if "." in name:
        return name.replace("[", "\\[").replace("]", "\\]")
    return name


def new_net_name(name):
    if "." in name:
        return def_name(name)
    return re.sub(r"\[(\d+)\]", r"_\1", name)


def read_places(path):
    places = {}
    masters = {}
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)), int(match.group(4)))
                masters[name] = match.group(2)
    return places, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--change", required=True, help="the change, a Python file")
    parser.add_argument("--netlist", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--layout", required=True, help="name of the layout, for the generated files")
    parser.add_argument("--connections", required=True, help="pin connections for the layout stage (TSV)")
    parser.add_argument("--nets", required=True, help="the nets that change, one a line")
    parser.add_argument("--spares", required=True, help="spares used, with their connections (reST)")
    parser.add_argument("--left", required=True, help="spares left by group and cell (reST)")
    parser.add_argument("--first", required=True, help="the nets routed ahead of the others, one a line")
    parser.add_argument("--patterns", type=int, default=16384)
    args = parser.parse_args()

    spec = importlib.util.spec_from_file_location("change", args.change)
    change = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(change)

    cells = {}
    for path in args.lib:
        cells.update(netlist_logic.read_liberty(path))
    logic = netlist_logic.load(args.netlist, cells, hold={"scan_en": 0}, width=args.patterns, guide=change.GUIDE)
    netlist = logic.netlist
    places, masters = read_places(args.def_file)
    units = 1000.0

    # nets of the layout by signature
    by_signature = {}
    for net in logic.drivers:
        by_signature.setdefault(logic.value(net), []).append(net)

    pins_of = {}
    for instance, (cell_name, connections) in netlist.instances.items():
        for pin, net in connections.items():
            pins_of.setdefault(net, []).append((instance, pin))

    def net_place(net, toward):
        """The pin of a net nearest to a point."""
        best = None
        for instance, pin in pins_of.get(net, []):
            if instance in places:
                distance = math.dist(places[instance], toward) if toward else 0
                if best is None or distance < best[0]:
                    best = (distance, places[instance])
        return best[1] if best else None

    design = Design(logic)
    wanted = change.signals(design)
    found = {}
    flops = {netlist_logic.register_name(instance): instance for instance in logic.flops()}
    for name, signature in wanted.items():
        if isinstance(signature, tuple):
            kind, register, pin = signature
            if register not in flops:
                sys.exit(f"change map: FAIL, {args.layout} has no register {register}")
            found[name] = [netlist.instances[flops[register]][1][pin]]
            print(f"change map: {name} is the net on {pin} of {register}: {found[name][0]}")
            continue
        nets = by_signature.get(signature & design.mask, [])
        nets = [net for net in nets if not net.startswith("spare_")]
        if not nets:
            sys.exit(f"change map: FAIL, no net of {args.layout} computes {name}")
        found[name] = nets
        print(f"change map: {name} is computed by {len(nets)} net(s): {', '.join(nets[:4])}")

    # register names, their flops and data nets

    def flop_of(register):
        if register not in flops:
            sys.exit(f"change map: FAIL, {args.layout} has no register {register}")
        return flops[register]

    old_next = {}
    for register in change.MOVED:
        instance = flop_of(register)
        old_next[f"next:{register}"] = netlist.instances[instance][1]["D"]

    # spares free for use: every input on its group's low tie
    free = {}
    for instance, (cell_name, connections) in netlist.instances.items():
        match = SPARE.match(instance)
        if not match or instance.endswith("_leaf") or instance.endswith("_tie"):
            continue
        group = f"spare_{match.group(1)}"
        tie = f"{group}_low"
        inputs = [pin for pin in cells[cell_name].inputs if pin != "CLK"]
        if all(connections.get(pin) == tie for pin in inputs):
            free.setdefault(cell_name[len(KIT):], []).append(instance)
    totals = {cell: len(names) for cell, names in free.items()}
    all_spares = {instance for names in free.values() for instance in names}

    connections = []
    placed = {}
    used = {}
    new_nets = set()

    def take(instance, cell, purpose):
        for names in free.values():
            if instance in names:
                names.remove(instance)
        used[instance] = (cell, purpose)

    def drive(net):
        """Drive of a net's driver: the Liberty limit on the load of its output pin, in pF."""
        driver = logic.drivers.get(net)
        if driver is None or driver[0] != "cell":
            return 0.05
        cell = cells[netlist.instances[driver[1]][0]]
        return cell.max_capacitance.get(driver[2], 0.05)

    def existing_net(signal, toward):
        """Of the nets that compute a signal, the one whose driver reaches the point best."""
        def cost(net):
            if toward is None:
                return (-drive(net), net)
            point = net_place(net, toward) or (0, 0)
            return (math.dist(point, toward) / drive(net), net)
        return min(found[signal], key=cost)

    # scan_en through its buffers and inverter pairs, by place
    polarity = {"scan_en": True}
    grown = True
    while grown:
        grown = False
        for instance, (cell_name, pins) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None or cell.kind != "comb" or len(cell.inputs) != 1 or len(cell.outputs) != 1:
                continue
            output = output_pin(cell)
            function = cell.outputs[output].strip("()")
            source = pins.get(cell.inputs[0])
            if function not in ("A", "!A") or source not in polarity or pins.get(output) in polarity:
                continue
            polarity[pins[output]] = polarity[source] == (function == "A")
            grown = True
    scan_nets = {net for net, positive in polarity.items() if positive}
    gates = [(instance, pins["SCE"]) for instance, (cell_name, pins) in netlist.instances.items()
             if cell_name in cells and cells[cell_name].kind == "gate" and pins.get("SCE") in scan_nets
             and instance in places]

    def scan_enable(place):
        return min(gates, key=lambda item: (math.dist(places[item[0]], place), item[0]))[1]

    # where a signal is driven, once known
    built = {}

    def signal_place(signal, toward):
        if signal in built:
            return built[signal]
        if signal in found:
            return net_place(existing_net(signal, toward), toward)
        if signal in old_next:
            return net_place(old_next[signal], toward)
        return None

    def signal_net(signal, group, toward):
        if signal == "high":
            return f"{group}_high"
        if signal in built:
            return new_net_name(signal)
        if signal in found:
            return def_name(existing_net(signal, toward))
        if signal in old_next:
            return def_name(old_next[signal])
        sys.exit(f"change map: FAIL, the change reads {signal}, which is neither found nor built")

    def group_of(instance):
        return SPARE.match(instance).group(0).rstrip("_")

    def group_place(group):
        members = [places[name] for name in places if name.startswith(group + "_")]
        return (sum(x for x, y in members) / len(members), sum(y for x, y in members) / len(members))

    # new registers: data on D, the enable on the group leaf's GATE, and scan_en on its SCE
    registers = []
    for register, group, data, enable, reset in change.REGISTERS:
        candidates = sorted(name for name in free.get("sdfrtp_1", []) if name.startswith(group + "_"))
        if not candidates:
            sys.exit(f"change map: FAIL, no free flop left in {group} for {register}")
        instance = candidates[0]
        take(instance, "sdfrtp_1", register)
        built[register] = places[instance]
        new_nets.add(new_net_name(register))
        registers.append((register, group, instance, data, enable, reset))

    # gates, cluster by cluster
    clusters = []
    for cluster, cell, output, inputs in change.GATES:
        if cluster not in [name for name, members in clusters]:
            clusters.append((cluster, []))
        dict(clusters)[cluster].append((cell, output, inputs))
    sinks = {net: places[flop_of(register)] for register, net in change.MOVED.items()}
    sinks.update({data: built[register] for register, group, instance, data, enable, reset in registers})
    sinks.update({enable: places[f"{group}_leaf"] for register, group, instance, data, enable, reset in registers})
    sinks.update({reset: built[register] for register, group, instance, data, enable, reset in registers})
    placed_gates = []
    for cluster, members in clusters:
        outputs = {output for cell, output, inputs in members}
        points = [sinks[output] for output in outputs if output in sinks]
        for cell, output, inputs in members:
            for signal in inputs.values():
                if signal in outputs or signal == "high":
                    continue
                point = signal_place(signal, points[0] if points else None)
                if point is not None:
                    points.append(point)
        for other, cell, output, inputs in change.GATES:
            if output in built and any(signal in outputs for signal in inputs.values()):
                points.append(built[output])
        if not points:
            sys.exit(f"change map: FAIL, cluster {cluster} connects to nothing placed")
        centre = (sum(x for x, y in points) / len(points), sum(y for x, y in points) / len(points))
        needed = [cell for cell, output, inputs in members]
        groups = sorted({group_of(name) for names in free.values() for name in names})
        if cluster in getattr(change, "CLUSTER_GROUPS", {}):
            groups = [change.CLUSTER_GROUPS[cluster]]
        fitting = [group for group in groups
                   if all(sum(1 for name in free.get(cell, []) if name.startswith(group + "_")) >= needed.count(cell)
                          for cell in set(needed))]
        if not fitting:
            sys.exit(f"change map: FAIL, no spare group holds the cells of cluster {cluster}: {needed}")
        group = min(fitting, key=lambda name: (math.dist(group_place(name), centre), name))
        for cell, output, inputs in members:
            instance = sorted(name for name in free[cell] if name.startswith(group + "_"))[0]
            take(instance, cell, output)
            built[output] = places[instance]
            new_nets.add(new_net_name(output))
            placed_gates.append((instance, cell, output, inputs, group))
        print(f"change map: cluster {cluster} on {group}, {math.dist(group_place(group), centre) / units:.0f} um "
              f"from the centre of what it connects")

    for instance, cell, output, inputs, group in placed_gates:
        connections.append((instance, output_pin(cells[KIT + cell]), new_net_name(output), output))
        for pin, signal in inputs.items():
            connections.append((instance, pin, signal_net(signal, group, places[instance]), output))

    for register, group, instance, data, enable, reset in registers:
        connections += [(instance, "Q", new_net_name(register), register),
                        (instance, "D", signal_net(data, group, places[instance]), register),
                        (instance, "RESET_B", signal_net(reset, group, places[instance]), register)]
        leaf = f"{group}_leaf"
        if not any(row[0] == leaf for row in connections):
            connections += [(leaf, "GATE", signal_net(enable, group, places[leaf]), f"enable of {group}"),
                            (leaf, "SCE", def_name(scan_enable(places[leaf])), f"enable of {group}")]
            used[leaf] = (netlist.instances[leaf][0][len(KIT):], f"clock leaf of {group}, opened by {enable}")
        elif not any(row[0] == leaf and row[2] == signal_net(enable, group, places[leaf]) for row in connections):
            sys.exit(f"change map: FAIL, {leaf} would need two enables")

    # registers whose data pin moves
    for register, net in change.MOVED.items():
        connections.append((flop_of(register), "D", new_net_name(net), register))

    # readers of an existing net that move to a new one: those whose fan-out reaches only the registers named
    def reached(instance):
        seen, found_registers, stack = set(), set(), [instance]
        while stack:
            current = stack.pop()
            cell_name, pins = netlist.instances[current]
            cell = cells.get(cell_name)
            for pin, net in pins.items():
                if cell is None or pin not in cell.outputs:
                    continue
                for reader, reader_pin in pins_of.get(net, []):
                    reader_cell = cells.get(netlist.instances[reader][0])
                    if reader_cell is not None and reader_cell.kind == "comb" \
                            and netlist.instances[reader][0].startswith(KIT):
                        if reader not in seen:
                            seen.add(reader)
                            stack.append(reader)
                    else:
                        found_registers.add(netlist_logic.register_name(reader))
            if any(netlist.ports.get(net) == "output" for net in pins.values()):
                found_registers.add("port")
        return found_registers

    for signal, new_signal, registers in getattr(change, "REREAD", []):
        if len(found[signal]) != 1:
            sys.exit(f"change map: FAIL, {signal} is computed by {len(found[signal])} nets, not one")
        net = found[signal][0]
        moved = 0
        for reader, pin in sorted(pins_of.get(net, [])):
            if pin in cells[netlist.instances[reader][0]].outputs:
                continue
            reaches = reached(reader)
            if reaches <= set(registers):
                connections.append((reader, pin, signal_net(new_signal, None, places.get(reader)), signal))
                moved += 1
                print(f"change map: {reader}/{pin} reads {new_signal} in place of {signal}; it reaches "
                      f"{', '.join(sorted(reaches))}")
            elif reaches & set(registers):
                sys.exit(f"change map: FAIL, {reader}/{pin} reaches {', '.join(sorted(reaches))}: "
                         f"both registers of the change and others")
            else:
                print(f"change map: {reader}/{pin} keeps {signal}")
        if not moved:
            sys.exit(f"change map: FAIL, no reader of {signal} reaches only {', '.join(registers)}")
    buffered = []

    # nets that change: new ones, those that gain or lose a pin, and the ties that lose the spares' inputs
    changed = set(new_nets)
    for instance, pin, net, purpose in connections:
        changed.add(net)
        old = netlist.instances[instance][1].get(pin)
        if old is not None:
            changed.add(def_name(old))
    changed = sorted(changed)

    first = []
    for signal in getattr(change, "ROUTE_FIRST", []):
        if signal in built:
            first.append(new_net_name(signal))
        elif signal in found:
            first.append(def_name(existing_net(signal, None)))
        else:
            sys.exit(f"change map: FAIL, {signal} is routed first but neither found nor built")
    if not set(first) <= set(changed):
        sys.exit(f"change map: FAIL, a net routed first is not among the nets that change: {first}")

    header = f"generated by scripts/change_map.py from {args.change} on {args.layout}"
    with open(args.connections, "w") as handle:
        handle.write("instance\tpin\tnet\tpurpose\n")
        for instance, pin, net, purpose in connections:
            handle.write("\t".join((def_name(instance), pin, net, purpose)) + "\n")
    with open(args.nets, "w") as handle:
        handle.write(f"# {header}; one net a line, as the DEF names it\n")
        for net in changed:
            handle.write(net + "\n")
    with open(args.first, "w") as handle:
        for net in first:
            handle.write(net + "\n")
    write_used(args.spares, header, used, connections, netlist, places, units)
    write_left(args.left, header, free, totals, used)
    print(f"change map: {len(used)} spares used, {len(changed)} nets change, {len(buffered)} buffered, "
          f"{args.connections}")


def output_pin(cell):
    return next(iter(cell.outputs))


def output_pin_of(instance, netlist, cells):
    return output_pin(cells[netlist.instances[instance][0]])


def net_driver(net, connections, netlist, cells, pins_of):
    for instance, pin, name, purpose in connections:
        if name == net and pin in cells[netlist.instances[instance][0]].outputs:
            return instance
    plain = net.replace("\\", "")
    for instance, pin in pins_of.get(plain, []):
        if pin in cells[netlist.instances[instance][0]].outputs:
            return instance
    return None


def write_used(path, header, used, connections, netlist, places, units):
    lines = [f".. {header}", "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Spare", "     - Group", "     - Cell", "     - Place (um)", "     - Pins and nets", "     - Purpose"]
    for instance in sorted(used):
        cell, purpose = used[instance]
        group = SPARE.match(instance).group(0).rstrip("_")
        pins = ", ".join(f"{pin} {net}" for name, pin, net, why in connections if name == instance)
        x, y = places[instance]
        lines += [f"   * - ``{instance}``", f"     - {group}", f"     - ``{cell}``",
                  f"     - {x / units:.1f}, {y / units:.1f}", f"     - ``{pins.replace(chr(92), '')}``",
                  f"     - ``{purpose}``"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_left(path, header, free, totals, used):
    groups = sorted({SPARE.match(name).group(0).rstrip("_") for names in free.values() for name in names}
                    | {SPARE.match(name).group(0).rstrip("_") for name in used})
    kinds = sorted(totals)
    lines = [f".. {header}", "", ".. list-table::", "   :header-rows: 1", "", "   * - Group"]
    lines += [f"     - ``{kind}``" for kind in kinds]
    for group in groups:
        lines.append(f"   * - {group}")
        for kind in kinds:
            count = sum(1 for name in free.get(kind, []) if name.startswith(group + "_"))
            spent = sum(1 for name, (cell, purpose) in used.items() if cell == kind and name.startswith(group + "_"))
            lines.append(f"     - {count}" + (f" ({spent} used)" if spent else ""))
    lines.append("   * - left of all")
    lines += [f"     - {len(free.get(kind, []))} of {totals[kind]}" for kind in kinds]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
