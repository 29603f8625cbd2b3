#!/usr/bin/env python3
"""Registers and outputs whose next-state or output logic differs between a layout's netlist and a new synthesis.

Both netlists are evaluated on the same random states of their registers (paired by name), ports and macro
outputs, with scan_en held low. A register of the layout that is not in the synthesis must be a spare flop.
"""
import argparse
import importlib.util
import sys

import netlist_logic


def reached_from(logic, instances):
    """Flops and output ports whose logic reads the outputs of the given flops, through gates and clock gates."""
    loads = {}
    for name, (cell_name, connections) in logic.netlist.instances.items():
        cell = logic.cells.get(cell_name)
        if cell is None:
            continue
        for pin, net in connections.items():
            if pin.split("[")[0] not in cell.outputs:
                loads.setdefault(net, []).append((name, cell))
    for left, right in logic.netlist.assigns:
        loads.setdefault(right, []).append((left, None))
    front = []
    for instance in instances:
        cell_name, connections = logic.netlist.instances[instance]
        front += [net for pin, net in connections.items() if pin in logic.cells[cell_name].outputs]
    seen = set(front)
    reached = set()
    while front:
        net = front.pop()
        if net in logic.netlist.ports:
            reached.add(net)
        for name, cell in loads.get(net, []):
            if cell is None:
                targets = [name]
            elif cell.kind == "comb":
                targets = [net_out for pin, net_out in logic.netlist.instances[name][1].items()
                           if pin.split("[")[0] in cell.outputs]
            else:
                reached.add(name)
                targets = ([logic.netlist.instances[name][1]["GCLK"]] if cell.kind == "gate" else [])
            for target in targets:
                if target not in seen:
                    seen.add(target)
                    front.append(target)
    # a register behind a clock gate that the new flops open
    for name, (cell_name, connections) in logic.netlist.instances.items():
        cell = logic.cells.get(cell_name)
        if cell is not None and cell.kind == "ff" and connections.get("CLK") in seen:
            reached.add(name)
    return reached


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the layout")
    parser.add_argument("--new", required=True, help="synthesis of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty: the cells, then the macros")
    parser.add_argument("--hold", action="append", default=["scan_en=0"], help="PORT=VALUE held in both")
    parser.add_argument("--spares", default="spare_*", help="prefix of the spare instances")
    parser.add_argument("--inserted", action="append", default=[], help="output ports that the layout adds (PREFIX*)")
    parser.add_argument("--patterns", type=int, default=65536)
    parser.add_argument("--change", help="the change, whose GUIDE biases half of the patterns")
    parser.add_argument("--patched", action="store_true", help="the old netlist is the patched layout or the incremental synthesis: nothing may differ")
    parser.add_argument("--expect", help="the changed registers and ports, one a line; fail on any other")
    parser.add_argument("-o", "--out", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.lib:
        cells.update(netlist_logic.read_liberty(path))
    hold = {}
    for item in args.hold:
        port, value = item.split("=")
        hold[port] = int(value)

    guide = {}
    if args.change:
        spec = importlib.util.spec_from_file_location("change", args.change)
        change = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(change)
        guide = change.GUIDE
        targets = {register for register, *rest in change.REGISTERS} | set(change.MOVED)
        targets |= {register for signal, new_signal, registers in getattr(change, "REREAD", [])
                    for register in registers}
    old = netlist_logic.load(args.old, cells, hold=hold, width=args.patterns, guide=guide)
    new = netlist_logic.load(args.new, cells, hold=hold, cut_values=old.cut_values, width=args.patterns, guide=guide)
    spare_prefix = args.spares.rstrip("*")

    def registers(logic):
        found = {}
        for instance in logic.flops():
            name = logic.register_of(instance)
            found.setdefault(name, []).append(instance)
        return found

    old_registers = registers(old)
    new_registers = registers(new)
    added = [instance for name, instances in new_registers.items() if name not in old_registers
             for instance in instances]
    reached = reached_from(new, added)
    rows = []
    for name in sorted(set(old_registers) | set(new_registers)):
        if name not in new_registers:
            if name.startswith(spare_prefix):
                continue
            rows.append(("removed", name, "in the layout only"))
            continue
        if name not in old_registers:
            rows.append(("added", name, "in the new synthesis only"))
            continue
        old_next = {old.next_state(instance) for instance in old_registers[name]}
        new_next = {new.next_state(instance) for instance in new_registers[name]}
        if any(instance in reached for instance in new_registers[name]):
            rows.append(("differs", name, "reads a new register"))
        elif len(old_next) != 1 or len(new_next) != 1:
            rows.append(("differs", name, "copies with different next states"))
        elif old_next != new_next:
            share = bin(next(iter(old_next)) ^ next(iter(new_next))).count("1") / old.width
            rows.append(("differs", name, f"next state, in {share:.2%} of the patterns"))

    for port, direction in sorted(old.netlist.ports.items()):
        if direction != "output" or port not in new.netlist.ports:
            continue
        if any(port.startswith(prefix.rstrip("*")) for prefix in args.inserted):
            continue
        if old.value(port) != new.value(port):
            rows.append(("differs", port, "output"))

    with open(args.out, "w") as handle:
        handle.write("verdict\tname\twhere\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    compared = len(set(old_registers) & set(new_registers))
    print(f"change diff: {compared} registers and {sum(1 for d in old.netlist.ports.values() if d == 'output')} "
          f"outputs compared, {len(rows)} differ, {args.out}")
    for row in rows:
        print("  " + "  ".join(row))

    if args.change and not args.patched:
        found = {row[1] for row in rows}
        if found != targets:
            for name in sorted(found - targets):
                print(f"change diff: FAIL, {name} differs and the change does not build it")
            for name in sorted(targets - found):
                print(f"change diff: FAIL, the change builds {name}, which does not differ")
            sys.exit(1)
        print(f"change diff: the {len(found)} registers that differ are those that {args.change} builds")
    if args.patched and rows:
        print(f"change diff: FAIL, {args.old} differs from the new synthesis, and --patched allows no difference")
        sys.exit(1)

    if args.expect:
        with open(args.expect) as handle:
            expected = {line.split()[0] for line in handle if line.strip() and not line.startswith("#")}
        found = {row[1] for row in rows}
        if found != expected:
            for name in sorted(found - expected):
                print(f"change diff: FAIL, {name} differs and is not in {args.expect}")
            for name in sorted(expected - found):
                print(f"change diff: FAIL, {name} is in {args.expect} and does not differ")
            sys.exit(1)
        print(f"change diff: the differences are those of {args.expect}")


if __name__ == "__main__":
    main()
