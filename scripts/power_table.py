#!/usr/bin/env python3
"""Power of a sign-off run by group, by unit and by clock gate, for runs/power.rst.

Reads the run's power by instance (power/instances.tsv), its workload activity (activity/activity.tcl) and the
final netlist. Groups: macro (the SRAMs, plus the fixed power per macro that sign-off adds), clock (tree cells,
gates, the clock muxes and delay cells on clock nets), sequential (flops and latches), combinational (the rest).
A cell without a unit in its name counts with the unit of the first named cell that its output reaches. For each
clock gate: its registers, their power, the duty of its enable and the share of cycles in which its clock ran.
With --banks, registers with an enable pin are grouped by unit and the duty of that pin instead, the
others by unit alone.
"""
import argparse
import collections
import csv
import re
import sys

CELL = re.compile(r"\n\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
SEQUENTIAL = re.compile(r"sky130_fd_sc_hd__(s?e?df\w+|dl[xr]\w+)_\d+$")
CLOCK = re.compile(r"sky130_fd_sc_hd__(clkinv\w*|clkbuf\w*|clkdlybuf\w*|s?dlclkp)_\d+$")
GATE = re.compile(r"sky130_fd_sc_hd__s?dlclkp_\d+$")
OUTPUTS = ("X", "Y", "Q", "Q_N", "GCLK", "HI", "LO")
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def unit_of(name):
    return name.split(".")[0] if "." in name and name.startswith("u_") else ""


def read_netlist(path):
    cells = {}
    for master, name, body in CELL.findall(open(path).read()):
        name = name.lstrip("\\")
        cells[name] = (master, {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(body)})
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


def read_activity(path):
    activity = {}
    for line in open(path):
        match = ACTIVITY.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"no activity read from {path}")
    return activity


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--run", required=True, help="a sign-off run's folder")
    parser.add_argument("--netlist", required=True, help="the final netlist of that run")
    parser.add_argument("--macro-mw", type=float, default=3.0, help="fixed power per macro that sign-off adds")
    parser.add_argument("--clock", default="clk_hi", help="the workload's clock port")
    parser.add_argument("--banks", action="store_true", help="group enabled registers by their enable net")
    parser.add_argument("--before", help="an earlier run's folder, whose power by instance gives each gate's "
                        "registers their power before gating, and the expected saving")
    args = parser.parse_args()

    cells = read_netlist(args.netlist)
    activity = read_activity(f"{args.run}/activity/activity.tcl")
    power = {}
    with open(f"{args.run}/power/instances.tsv") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (row["cell"], float(row["total_w"]) * 1e3)
    missing = [name for name in cells if name not in power]
    if missing:
        sys.exit(f"{len(missing)} netlist cells have no power, such as {missing[0]}")

    loads = collections.defaultdict(list)
    driver = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUTS:
                driver[net] = name
            else:
                loads[net].append(name)
    clock_nets = set()
    for name, (master, pins) in cells.items():
        if CLOCK.search(master) or name.startswith("u_clock_ctrl."):
            for pin in ("X", "Y", "GCLK"):
                if pin in pins:
                    clock_nets.add(pins[pin])

    # unit of each cell: by name, else the first named cell downstream
    unit = {}
    for name in cells:
        unit[name] = unit_of(name)

    def downstream(name):
        seen = {name}
        frontier = [name]
        while frontier:
            following = []
            for cell in frontier:
                for pin, net in cells[cell][1].items():
                    if pin not in OUTPUTS:
                        continue
                    for load in loads.get(net, []):
                        if load in seen:
                            continue
                        if unit[load]:
                            return unit[load]
                        seen.add(load)
                        following.append(load)
            frontier = following[:4000]
        return "top"

    for name in cells:
        if not unit[name]:
            unit[name] = downstream(name)

    def group_of(name):
        master = cells[name][0]
        if not master.startswith("sky130_fd_sc_hd__"):
            return "macro"
        if CLOCK.search(master) or any(net in clock_nets for pin, net in cells[name][1].items() if pin in OUTPUTS):
            return "clock"
        if SEQUENTIAL.search(master):
            return "sequential"
        return "combinational"

    groups = ("macro", "clock", "sequential", "combinational")
    table = collections.defaultdict(float)
    macros = collections.Counter()
    for name in cells:
        group = group_of(name)
        table[unit[name], group] += power[name][1]
        if group == "macro":
            macros[unit[name]] += 1
    for name, count in macros.items():
        table[name, "macro"] += count * args.macro_mw

    total = sum(table.values())
    print(f"total {total:.2f} mW, fixed macro power {sum(macros.values()) * args.macro_mw:.1f} mW included")
    print()
    print(f"{'group':<14} {'mW':>8}")
    for group in groups:
        print(f"{group:<14} {sum(v for (u, g), v in table.items() if g == group):8.2f}")
    print()
    units = sorted({u for u, g in table}, key=lambda u: -sum(table[u, g] for g in groups))
    print(f"{'unit':<14} " + " ".join(f"{g:>13}" for g in groups) + f" {'total':>8}")
    for name in units:
        print(f"{name:<14} " + " ".join(f"{table[name, g]:13.2f}" for g in groups)
              + f" {sum(table[name, g] for g in groups):8.2f}")
    print()

    clock_rate = activity.get(args.clock, (0.0, 0.0))[0]
    if not clock_rate:
        sys.exit(f"no activity on {args.clock}")

    def registers_below(net, through_gates):
        found = []
        for load in loads.get(net, []):
            master = cells[load][0]
            if SEQUENTIAL.search(master) and not GATE.search(master):
                found.append(load)
            elif CLOCK.search(master) and (through_gates or not GATE.search(master)):
                for pin in ("X", "Y", "GCLK"):
                    if pin in cells[load][1]:
                        found += registers_below(cells[load][1][pin], through_gates)
        return found

    before = {}
    clock_before = 0.0
    flops_before = 0
    if args.before:
        with open(f"{args.before}/power/instances.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                # registers are matched by name without synthesis's cell-type suffix, which gating changes
                before[row["instance"].split("$")[0]] = float(row["total_w"]) * 1e3
                if CLOCK.search(row["cell"]):
                    clock_before += float(row["total_w"]) * 1e3
                elif SEQUENTIAL.search(row["cell"]):
                    flops_before += 1

    gates = [name for name, (master, pins) in cells.items() if GATE.search(master)]
    if gates and not args.banks:
        if args.before:
            print(f"tree power before: {clock_before:.2f} mW over {flops_before} registers; a bank's share is "
                  f"counted by its registers")
        print(f"{'gate':<44} {'flops':>6} {'flop mW':>8} {'enable':>7} {'clock ran':>9}"
              + (f" {'before mW':>9} {'saving':>9}" if args.before else ""))
        for name in sorted(gates):
            pins = cells[name][1]
            flops = registers_below(pins["GCLK"], False)
            macros_below = [load for load in loads.get(pins["GCLK"], []) if not cells[load][0].startswith("sky130_fd")]
            enable = activity.get(f"{name}.GATE")
            ran = activity.get(f"{name}.GCLK")
            source = activity.get(f"{name}.CLK")
            if enable is None or ran is None or source is None:
                sys.exit(f"no activity on the pins of {name}")
            share = ran[0] / source[0] if source[0] else 0.0
            label = name + (" (macro)" if macros_below else "")
            line = f"{label:<44} {len(flops):6d} {sum(power[f][1] for f in flops):8.3f} {enable[1]:7.3f} {share:9.3f}"
            if args.before:
                missing_before = [f for f in flops if f.split("$")[0] not in before]
                if missing_before:
                    sys.exit(f"{len(missing_before)} registers of {name} are not in {args.before}, "
                             f"such as {missing_before[0]}")
                registers = sum(before[f.split("$")[0]] for f in flops)
                tree = clock_before * len(flops) / flops_before
                line += f" {registers + tree:9.3f} {(registers + tree) * (1 - enable[1]):9.3f}"
            print(line)
        return

    banks = collections.defaultdict(lambda: [0, 0.0, set()])
    for name, (master, pins) in cells.items():
        if not SEQUENTIAL.search(master):
            continue
        if "DE" in pins:
            key = (unit[name], round(activity.get(f"{name}.DE", (0, -1))[1], 3))
        else:
            key = (unit[name], None)
        banks[key][0] += 1
        banks[key][1] += power[name][1]
        banks[key][2].add(re.sub(r"\[\d+\]", "", name.split("$")[0]).split(".")[-1])
    print(f"{'unit':<14} {'load rate':>9} {'flops':>6} {'mW':>7}  registers")
    for (name, rate), (count, mw, stems) in sorted(banks.items(), key=lambda item: -item[1][1]):
        if count < 16:
            continue
        shown = "-" if rate is None else f"{rate:.3f}"
        print(f"{name:<14} {shown:>9} {count:6d} {mw:7.3f}  {' '.join(sorted(stems)[:5])}")


if __name__ == "__main__":
    main()
