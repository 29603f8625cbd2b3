#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
MARKER_START = 16
MARKER_LENGTH = 8
MARGIN = 64

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
AND2 = re.compile(r"sky130_fd_sc_hd__and2_\d+$")
INSTANCE = re.compile(r"\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"\s*assign\s+(\\\S+|\S+)\s*=\s*(\\\S+|\S+)\s*$", re.S)


class NetlistError(Exception):
    pass


def name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def pins(text):
    """The (pin, net) pairs of one instance; escaped names end at white space and may hold any character."""
    result = {}
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            return result
        open_paren = text.find("(", start)
        pin = text[start + 1:open_paren].strip()
        depth = 1
        cursor = open_paren + 1
        while depth:
            if cursor >= len(text):
                raise NetlistError(f"unbalanced connection of pin {pin}")
            char = text[cursor]
            if char == "\\":
                while cursor < len(text) and not text[cursor].isspace():
                    cursor += 1
                continue
            if char == "(":
                depth += 1
            elif char == ")":
                depth -= 1
            cursor += 1
        result[pin] = text[open_paren + 1:cursor - 1].strip()
        position = cursor


def statements(text):
    """Statements of the netlist, split at semicolons outside escaped names."""
    current = []
    cursor = 0
    while cursor < len(text):
        char = text[cursor]
        if char == "\\":
            end = cursor
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[cursor:end])
            cursor = end
            continue
        if char == ";":
            yield "".join(current)
            current = []
        else:
            current.append(char)
        cursor += 1


def read_netlist(path, top):
    text = Path(path).read_text()
    match = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not match:
        raise NetlistError(f"no module {top} in {path}")
    end = text.find("\nendmodule", match.start())
    body = text[match.start():end]

    cells = {}
    loads = defaultdict(list)
    aliases = {}
    for statement in statements(body):
        words = statement.split(None, 1)
        if not words or words[0] in ("module", "input", "output", "inout", "wire"):
            continue
        if words[0] == "assign":
            assign = ASSIGN.match(statement)
            if not assign:
                raise NetlistError(f"unparsed assignment: {statement.strip()[:120]}")
            aliases[name(assign.group(2))] = name(assign.group(1))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"unparsed statement: {statement.strip()[:120]}")
        cell = instance.group(1)
        inst = name(instance.group(2))
        connections = {pin: name(net) for pin, net in pins(instance.group(3)).items() if net}
        cells[inst] = (cell, connections)
        for pin, net in connections.items():
            loads[net].append((inst, pin))
    return cells, loads, aliases


def is_scan_flop(cells, inst):
    return "SCD" in cells[inst][1]


def buffered(cells, loads, aliases, net):
    """The net and every net that it drives through buffers alone, such as a port buffer on test_mode."""
    nets = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in nets:
            continue
        nets.add(net)
        if net in aliases:
            pending.append(aliases[net])
        for inst, pin in loads.get(net, []):
            cell, connections = cells[inst]
            if BUFFER.match(cell) and pin == "A" and "X" in connections:
                pending.append(connections["X"])
    return nets


def successors(cells, loads, aliases, net, inverted):
    """Scan inputs and ports that a net reaches through buffers, inverters and the scan-out gates."""
    test_nets = buffered(cells, loads, aliases, "test_mode")
    found = []
    pending = [(net, inverted)]
    seen = set()
    while pending:
        net, inverted = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in aliases:
            pending.append((aliases[net], inverted))
        if re.fullmatch(r"scan_out\[\d+\]", net):
            found.append(("port", net, inverted))
        for inst, pin in loads.get(net, []):
            cell, connections = cells[inst]
            if pin == "SCD":
                found.append(("flop", inst, inverted))
            elif BUFFER.match(cell) and pin == "A" and "X" in connections:
                pending.append((connections["X"], inverted))
            elif INVERTER.match(cell) and pin == "A" and "Y" in connections:
                pending.append((connections["Y"], not inverted))
            elif AND2.match(cell) and "X" in connections:
                other = connections.get("B" if pin == "A" else "A")
                if other in test_nets:
                    pending.append((connections["X"], inverted))
    return found


def trace(cells, loads, aliases, chain):
    """Flops of one chain from scan_in to scan_out, and whether the path inverts."""
    start = f"scan_in[{chain}]"
    flops = []
    net = start
    inverted = False
    visited = set()
    while True:
        found = successors(cells, loads, aliases, net, inverted)
        if len(found) != 1:
            where = flops[-1] if flops else start
            reached = ", ".join(item[1] for item in found) or "nothing"
            raise NetlistError(f"chain {chain}: after {len(flops)} flops ({where}) the chain reaches {reached}")
        kind, target, inverted = found[0]
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise NetlistError(f"chain {chain} ends at {target}")
            return flops, inverted
        if target in visited:
            raise NetlistError(f"chain {chain} loops at {target}")
        visited.add(target)
        flops.append(target)
        connections = cells[target][1]
        if "CLK" not in connections:
            raise NetlistError(f"chain {chain}: {target} ({cells[target][0]}) has no rising clock")
        if "Q" in connections:
            net = connections["Q"]
        elif "Q_N" in connections:
            net = connections["Q_N"]
            inverted = not inverted
        else:
            raise NetlistError(f"chain {chain}: {target} drives nothing")


def pattern(chain, cycles):
    """Alternating bits with an eight-bit marker that carries the chain number."""
    marker = [1, 1, 1, 0, 0] + [(chain >> bit) & 1 for bit in (2, 1, 0)]
    bits = [cycle % 2 for cycle in range(cycles)]
    bits[MARKER_START:MARKER_START + MARKER_LENGTH] = marker
    return bits


def delays(sent, seen, limit):
    """Every shift count at which the chain's output repeats its input."""
    sent_text = "".join(str(bit) for bit in sent)
    seen_text = "".join(seen)
    return [delay for delay in range(1, limit + 1) if seen_text[delay:] == sent_text[:len(sent) - delay]]


def file_list(netlist, build):
    cells = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    sources = [
        "-DFUNCTIONAL",
        "-DUNIT_DELAY=",
        "--timescale 1ns/1ps",
        f"-v {cells / 'primitives.v'}",
        f"-v {cells / 'sky130_fd_sc_hd.v'}",
    ]
    sources += [f"-v {path}" for path in sorted((ROOT / "tb/models").glob("*.v"))]
    sources += [str(Path(netlist).resolve()), str(ROOT / "tb/rx_clock_source.sv"), str(ROOT / "tests/netlist/scan_shift_tb.sv")]
    for entry in sources:
        path = entry.split()[-1]
        if not entry.startswith("-D") and not entry.startswith("--") and not Path(path).is_file():
            raise NetlistError(f"missing source {path}")
    listing = build / "files.f"
    listing.write_text("\n".join(sources) + "\n")
    return listing


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="peppermint_rx")
    parser.add_argument("--build", default=str(ROOT / "build/netsim/scan"))
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    simulator = os.environ.get("FOUR_STATE_SIM", "").strip()
    if not simulator:
        print("scan shift: FAIL, FOUR_STATE_SIM is not set")
        return 1
    if not Path(args.netlist).is_file():
        print(f"scan shift: FAIL, no netlist {args.netlist}")
        return 1

    # chains from the netlist
    # A chain that can't be traced is still shifted, so that the simulation shows what it holds.
    try:
        cells, loads, aliases = read_netlist(args.netlist, args.top)
    except (NetlistError, OSError) as error:
        print(f"scan shift: FAIL, {error}")
        return 1
    chains = []
    problems = []
    for chain in range(CHAINS):
        try:
            chains.append(trace(cells, loads, aliases, chain))
        except NetlistError as error:
            chains.append(None)
            problems.append(str(error))
    on_chains = {flop for traced in chains if traced for flop in traced[0]}
    # spare flops stay off the chains until a change puts them to use
    spares = sorted(inst for inst in cells if is_scan_flop(cells, inst) and inst.startswith("spare_"))
    off_chains = sorted(inst for inst in cells if is_scan_flop(cells, inst) and inst not in on_chains
                        and inst not in spares)
    # A spare flop that a metal-only change puts to use keeps its scan pins tied, so it stays off the chains and
    # its logic goes without scan coverage.
    in_use = [inst for inst in spares if not cells[inst][1].get("Q", "spare_").startswith("spare_")]
    lengths = [len(traced[0]) if traced else None for traced in chains]
    scan_flops = sum(is_scan_flop(cells, inst) for inst in cells) - len(spares)

    # stimulus
    build = Path(args.build).resolve()
    build.mkdir(parents=True, exist_ok=True)
    cycles = max([length for length in lengths if length] or [scan_flops // CHAINS * 2]) + MARGIN
    sent = [pattern(chain, cycles) for chain in range(CHAINS)]
    with open(build / "pattern.mem", "w") as memory:
        for cycle in range(cycles):
            memory.write("".join(str(sent[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")
    try:
        listing = file_list(args.netlist, build)
    except NetlistError as error:
        print(f"scan shift: FAIL, {error}")
        return 1

    # simulation
    command = shlex.split(simulator) + ["-f", str(listing), "--top", "scan_shift_tb",
                                        f"+pattern={build / 'pattern.mem'}", f"+cycles={cycles}"]
    started = time.time()
    log_path = build / "simulation.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=build)
        status = result.returncode
    except subprocess.TimeoutExpired:
        print(f"scan shift: FAIL, the simulation ran past {args.timeout} s")
        return 1
    except OSError as error:
        print(f"scan shift: FAIL, the simulator did not start: {error}")
        return 1
    elapsed = time.time() - started

    seen = [[] for _ in range(CHAINS)]
    done = False
    simulation_problems = []
    for line in log_path.read_text(errors="replace").splitlines():
        if line.startswith("SHIFT "):
            fields = line.split()
            if len(fields) != 4 or not fields[1].isdigit() or int(fields[1]) != len(seen[0]) \
                    or not re.fullmatch(r"[01]{8}", fields[2]) or not re.fullmatch(r"[01xXzZ]{8}", fields[3]):
                simulation_problems.append(f"unparsed line: {line}")
                continue
            for chain in range(CHAINS):
                seen[chain].append(fields[3][CHAINS - 1 - chain].lower())
        elif line.startswith("SCAN DONE"):
            done = True
        elif line.startswith("SCAN ERROR"):
            simulation_problems.append(line)
    if status != 0:
        simulation_problems.append(f"the simulator exited with {status}")
    if not done or len(seen[0]) != cycles:
        simulation_problems.append(f"{len(seen[0])} of {cycles} shift cycles were simulated")
    problems += simulation_problems

    # each chain against its traced length
    print(f"{'chain':>5} {'clock':>8} {'traced':>7} {'shifted':>8} {'inverted':>8}  result")
    failed = bool(problems)
    limit = cycles - MARKER_START - MARKER_LENGTH - 8
    for chain, traced in enumerate(chains):
        inverted = traced[1] if traced else False
        expected = [bit ^ inverted for bit in sent[chain]]
        found = delays(expected, seen[chain], limit) if not simulation_problems else []
        ok = traced is not None and found == [lengths[chain]]
        failed |= not ok
        clock = "sys_clk" if chain == CHAINS - 1 else "core_clk"
        shifted = ",".join(str(delay) for delay in found) or "none"
        length = lengths[chain] if traced else "broken"
        print(f"{chain:>5} {clock:>8} {length:>7} {shifted:>8} {str(inverted).lower():>8}  {'pass' if ok else 'FAIL'}")
    for problem in problems[:10]:
        print(f"  {problem}")
    if off_chains and None not in chains:
        failed = True
        print(f"  {len(off_chains)} scan flops are on no chain, first {off_chains[0]}")
    print(f"scan shift: {'FAIL' if failed else 'PASS'}, {len(on_chains)} of {scan_flops} scan flops on {CHAINS} chains, "
          f"{cycles} shift cycles, {len(spares)} spare flops off the chains ({len(in_use)} in use), simulation {elapsed:.0f} s, "
          f"netlist {args.netlist}")
    for inst in in_use:
        print(f"  spare flop in use off the chains, without scan coverage: {inst} ({cells[inst][1]['Q']})")
    if failed and simulation_problems:
        print(f"  simulation log: {log_path}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
