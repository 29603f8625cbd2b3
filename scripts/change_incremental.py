#!/usr/bin/env python3
"""The incremental synthesis of a metal-only change: release 1.3's synthesis, with the registers that the change
rebuilds taken from the synthesis of the changed RTL.

Every register that the register diff lists as added or differing is written as the new synthesis built it, with
the whole of its input logic back to register outputs, ports, macro outputs and named cells of the clock and reset
control. That logic reads the old netlist's nets, the changed registers' outputs drive the nets that their old
copies drove, and the old input logic that no longer reaches a load is removed. Everything else is release 1.3's
synthesis unchanged, so the register-by-register equivalence of the patched layout meets the structure that the
layout keeps. scripts/change_diff.py --patched compares the result with the full synthesis of the changed RTL.
"""
import argparse
import re
import sys

sys.setrecursionlimit(100000)

import netlist_logic

ANONYMOUS = re.compile(r"_\d+_")
CLOCK_PINS = ("CLK", "GATE_N", "GATE")


def statements(path):
    """The module's header and its statements, comments removed, in order."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    start = text.index(";") + 1
    header = text[:start].strip()
    body = text[start:text.rindex("endmodule")]
    result = []
    for statement in body.split(";"):
        statement = statement.strip()
        if statement:
            # an escaped name ends at white space
            result.append(statement + " " if re.search(r"\\\S+$", statement) else statement)
    return header, result


def instance_name(statement):
    head = statement.split(None, 1)[0]
    if head in ("input", "output", "inout", "wire", "assign"):
        return None
    match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\(", statement)
    return netlist_logic.unescape(match.group(2)) if match else None


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or re.fullmatch(r"1'b[01]", name):
        return name
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*\[\d+\]", name):
        return name
    return f"\\{name} "


class Side:
    """One netlist with its drivers and loads."""

    def __init__(self, path, cells):
        self.netlist = netlist_logic.Netlist(path)
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for name, (cell_name, connections) in self.netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                raise SystemExit(f"change incremental: FAIL, no Liberty view of {cell_name} ({name})")
            for pin, net in connections.items():
                if pin.split("[")[0] in cell.outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for left, right in self.netlist.assigns:
            self.drivers[left] = ("=assign", right)
            self.loads.setdefault(right, []).append(("=assign", left))
        self.registers = {}
        for name, (cell_name, connections) in self.netlist.instances.items():
            if cells[cell_name].kind == "ff":
                self.registers.setdefault(netlist_logic.register_name(name), []).append(name)

    def kind(self, instance):
        return self.cells[self.netlist.instances[instance][0]].kind

    def is_macro(self, instance):
        cell = self.cells[self.netlist.instances[instance][0]]
        return cell.kind == "comb" and any(function is None for function in cell.outputs.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="release 1.3's synthesis")
    parser.add_argument("--new", required=True, help="the synthesis of the changed RTL")
    parser.add_argument("--diff", required=True, help="the register diff of the change (registers.tsv)")
    parser.add_argument("--lib", action="append", required=True, help="Liberty: the cells, then the macros")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        cells.update(netlist_logic.read_liberty(path))
    old = Side(args.old, cells)
    new = Side(args.new, cells)

    targets = []
    with open(args.diff) as handle:
        rows = [line.rstrip("\n").split("\t") for line in handle][1:]
    for verdict, name, where in rows:
        if verdict not in ("added", "differs"):
            raise SystemExit(f"change incremental: FAIL, can't keep {verdict} {name}: only added and changed "
                             "registers are taken from the new synthesis")
        if name not in new.registers:
            raise SystemExit(f"change incremental: FAIL, {name} ({where}) is not a register of the new synthesis")
        targets.append(name)
    if not targets:
        raise SystemExit(f"change incremental: FAIL, {args.diff} lists no register")

    old_names = set(old.netlist.instances) | set(old.drivers) | set(old.loads) | set(old.netlist.ports)
    net_map = {}
    copied = {}
    order = []
    used = set()

    def fresh(net):
        name = f"_chg{net[1:]}" if ANONYMOUS.fullmatch(net) else net
        while name in old_names or name in used:
            name = f"{name}_chg"
        used.add(name)
        return name

    def old_pin_net(instance, pin, why):
        connections = old.netlist.instances[instance][1]
        if pin not in connections:
            raise SystemExit(f"change incremental: FAIL, {why}: {instance}/{pin} has no net in {args.old}")
        return connections[pin]

    target_instances = {instance for name in targets for instance in new.registers[name]}

    def map_net(net):
        """The merged netlist's net for a net of the new synthesis, copying its driving logic where needed."""
        if net in net_map:
            return net_map[net]
        if re.fullmatch(r"1'b[01]", net):
            return net
        if net in new.netlist.ports:
            if net not in old.netlist.ports:
                raise SystemExit(f"change incremental: FAIL, port {net} is not in {args.old}")
            net_map[net] = net
            return net
        driver = new.drivers.get(net)
        if driver is None:
            raise SystemExit(f"change incremental: FAIL, {net} has no driver in {args.new}")
        instance, pin = driver
        if instance == "=assign":
            result = map_net(pin)
            net_map[net] = result
            return result
        kind = new.kind(instance)
        if instance in target_instances:
            register = netlist_logic.register_name(instance)
            previous = [name for name in old.registers.get(register, [])
                        if pin in old.netlist.instances[name][1]]
            result = old.netlist.instances[previous[0]][1][pin] if previous else fresh(net)
            net_map[net] = result
            copy(instance)
            return result
        if kind == "ff":
            register = netlist_logic.register_name(instance)
            if register not in old.registers:
                raise SystemExit(f"change incremental: FAIL, {register} is read by the change and is not a register "
                                 f"of {args.old} nor of the diff")
            result = old_pin_net(old.registers[register][0], pin, f"output of {register}")
        elif new.is_macro(instance) or kind in ("gate", "latch") or not ANONYMOUS.fullmatch(instance):
            if instance not in old.netlist.instances or \
                    old.netlist.instances[instance][0] != new.netlist.instances[instance][0]:
                raise SystemExit(f"change incremental: FAIL, {instance} ({kind}) is not the same cell in {args.old}")
            result = old_pin_net(instance, pin, f"named cell {instance}")
        else:
            result = fresh(net)
            net_map[net] = result
            copy(instance)
            return result
        net_map[net] = result
        return result

    def copy(instance):
        if instance in copied:
            return
        cell_name, connections = new.netlist.instances[instance]
        cell = cells[cell_name]
        copied[instance] = None
        mapped = {}
        for pin, net in connections.items():
            if pin.split("[")[0] in cell.outputs:
                mapped[pin] = map_net(net) if net in net_map else None
            else:
                mapped[pin] = map_net(net)
        for pin, net in connections.items():
            if mapped[pin] is None:
                mapped[pin] = net_map.get(net) or fresh(net)
                net_map[net] = mapped[pin]
        if instance in target_instances:
            name = instance
        elif ANONYMOUS.fullmatch(instance):
            name = f"_chg{instance[1:]}"
        else:
            name = f"{instance}$chg"
        if name in old.netlist.instances and instance not in target_instances:
            raise SystemExit(f"change incremental: FAIL, instance name {name} is taken in {args.old}")
        copied[instance] = (cell_name, name, mapped)
        order.append(instance)

    for instance in sorted(target_instances):
        cell_name, connections = new.netlist.instances[instance]
        for pin, net in connections.items():
            if pin.split("[")[0] in cells[cell_name].outputs:
                map_net(net)
        copy(instance)

    # the old copies of the changed registers go, and so does the input logic that reaches no load after them
    removed = {instance for name in targets for instance in old.registers.get(name, [])}
    work = [net for instance in removed for pin, net in old.netlist.instances[instance][1].items()
            if pin.split("[")[0] not in cells[old.netlist.instances[instance][0]].outputs]
    while work:
        net = work.pop()
        driver = old.drivers.get(net)
        if driver is None or driver[0] == "=assign" or driver[0] in removed:
            continue
        instance = driver[0]
        cell_name, connections = old.netlist.instances[instance]
        cell = cells[cell_name]
        if cell.kind != "comb" or old.is_macro(instance) or not ANONYMOUS.fullmatch(instance):
            continue
        outputs = [out for pin, out in connections.items() if pin.split("[")[0] in cell.outputs]
        if any(out in old.netlist.ports for out in outputs):
            continue
        if any(load not in removed for out in outputs for load, _ in old.loads.get(out, [])):
            continue
        removed.add(instance)
        work += [source for pin, source in connections.items() if pin.split("[")[0] not in cell.outputs]

    header, body = statements(args.old)
    kept = [statement for statement in body if instance_name(statement) not in removed]
    declared = set()
    for statement in body:
        if statement.startswith("wire"):
            declared |= {netlist_logic.unescape(name) for name in
                         re.sub(r"^wire\s*(\[\d+:\d+\])?", "", statement).split(",")}
    new_nets = sorted({net for cell_name, name, mapped in copied.values() for net in mapped.values()
                       if not re.fullmatch(r"1'b[01]", net) and net.split("[")[0] not in declared
                       and net not in old.netlist.ports and net not in declared})
    with open(args.out, "w") as handle:
        handle.write(f"// Generated by scripts/change_incremental.py: {args.old} with the registers of {args.diff}\n"
                     f"// and their input logic from {args.new}. Do not edit.\n")
        handle.write(header + "\n")
        for statement in kept:
            handle.write(f"  {statement};\n")
        for net in new_nets:
            handle.write(f"  wire {verilog_name(net)};\n")
        for instance in order:
            cell_name, name, mapped = copied[instance]
            pins = ",\n".join(f"    .{pin}({verilog_name(net)})" for pin, net in sorted(mapped.items()))
            handle.write(f"  {cell_name} {verilog_name(name)} (\n{pins}\n  );\n")
        handle.write("endmodule\n")
    registers = sum(1 for instance in order if cells[copied[instance][0]].kind == "ff")
    print(f"change incremental: {len(targets)} registers of the diff, {registers} flops and "
          f"{len(order) - registers} gates from {args.new}, {len(removed)} cells of {args.old} removed, {args.out}")


if __name__ == "__main__":
    main()
