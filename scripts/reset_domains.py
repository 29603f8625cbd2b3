#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MACRO_MODELS = sorted((ROOT / "tb" / "models").glob("sky130_sram_*.v"))
ALLOWED = Path(__file__).resolve().with_name("reset_domains_allowed.txt")

# standard cells: combinational inputs, or clock, data, asynchronous and output pins of a storage element
COMBINATIONAL_CELLS = {
    "and2": ["A", "B"], "and2b": ["A_N", "B"], "or2": ["A", "B"], "nand2": ["A", "B"], "nor2": ["A", "B"],
    "xor2": ["A", "B"], "inv": ["A"], "clkinv": ["A"], "buf": ["A"], "clkbuf": ["A"],
}
STORAGE_CELLS = {
    "dfrtp": ("CLK", ["D"], ["RESET_B"], "Q"),
    "dfrtn": ("CLK_N", ["D"], ["RESET_B"], "Q"),
    "dfstp": ("CLK", ["D"], ["SET_B"], "Q"),
    "dfxtp": ("CLK", ["D"], [], "Q"),
    "sdlclkp": ("CLK", ["GATE", "SCE"], [], "GCLK"),
}
SYNCHRONIZER_SOURCES = {"rx_sync.sv", "rx_reset_sync.sv"}


def fail(message):
    print(f"reset domains: FAIL, {message}")
    sys.exit(2)


def macro_stubs(path):
    # port declarations of each memory model, for a blackbox
    text = []
    for model in MACRO_MODELS:
        lines = []
        for line in model.read_text().splitlines(keepends=True):
            if re.match(r"\s*(reg|realtime|integer|always|initial|wire|assign)\b", line):
                break
            lines.append(re.sub(r"\boutput\s+reg\b", "output", line))
        text.append("(* blackbox *)\n" + "".join(lines) + "endmodule\n")
    path.write_text("".join(text))


def elaborate(sources, top, test_mode, build):
    if shutil.which("yosys") is None:
        fail("yosys is not on PATH")
    cells = Path(os.environ.get("PDK_ROOT", "")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    cells = cells / "sky130_fd_sc_hd__blackbox.v"
    if not cells.is_file():
        fail(f"missing {cells}")
    for source in sources:
        if not Path(source).is_file():
            fail(f"missing {source}")
    build.mkdir(parents=True, exist_ok=True)
    stubs = build / "macros.v"
    macro_stubs(stubs)
    netlist = build / "design.json"
    flops = " ".join(f"t:${kind}" for kind in ("dff", "adff", "aldff", "dffe", "adffe", "aldffe", "dffsr", "sdff",
                                                "sdffe", "dlatch", "adlatch"))

    # The register attribute keeps each flop's own name through the bit-level mapping.
    script = "; ".join([
        f"read_verilog -lib {cells} {stubs}",
        f"read_slang -DFUNCTIONAL --ignore-assertions --top {top} " + " ".join(str(s) for s in sources),
        f"hierarchy -top {top}",
        "flatten",
        f"select -set registers {flops} " + "%u " * (flops.count(" ")),
        "select -set register_wires @registers %co1:+[Q] w:* %i",
        "setattr -set register_wire 1 @register_wires",
        f"connect -set {test_mode} 1'b0",
        "opt_expr",
        "opt_clean",
        "memory",
        "opt_expr",
        "opt_clean",
        "techmap",
        "opt_expr",
        "opt_clean",
        f"write_json {netlist}",
    ])
    log = build / "yosys.log"
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-p", script], capture_output=True, text=True,
                                timeout=900)
    except subprocess.TimeoutExpired:
        fail(f"yosys ran past 900 s (see {log})")
    if result.returncode != 0 or not netlist.is_file():
        fail(f"yosys exit {result.returncode} (see {log})")
    return json.loads(netlist.read_text())["modules"][top]


class Element:
    def __init__(self, name, bus, kind, clock, data, asynchronous, source=""):
        self.name = name
        self.bus = bus
        self.kind = kind
        self.clock = clock
        self.data = data
        self.asynchronous = asynchronous
        self.source = source


class Design:
    def __init__(self, module):
        self.ports = {}
        for name, port in module["ports"].items():
            for bit in port["bits"]:
                if port["direction"] == "input" and isinstance(bit, int):
                    self.ports[bit] = name if len(port["bits"]) == 1 else f"{name}[{port['bits'].index(bit)}]"

        self.names = {}
        registers = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if not isinstance(bit, int):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                if "register_wire" in net["attributes"]:
                    registers[bit] = (label, name)
                elif not net["hide_name"]:
                    best = self.names.get(bit)
                    if best is None or (label.count("."), -len(label)) > (best[0].count("."), -len(best[0])):
                        self.names[bit] = (label, name)
        self.names.update(registers)

        # drivers: each output bit names the gate or storage element behind it
        self.gates = {}
        self.elements = []
        self.element_of = {}
        for name, cell in module["cells"].items():
            self.add_cell(name, cell)

    def bit_name(self, bit, fallback):
        return self.names.get(bit, (fallback, fallback))

    def add_element(self, element, outputs):
        self.elements.append(element)
        for bit in outputs:
            if isinstance(bit, int):
                self.element_of[bit] = element

    def add_cell(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        source = cell["attributes"].get("src", "")

        if kind.startswith("$_") and re.fullmatch(r"\$_(DFF|DFFE|ALDFF|ALDFFE|DFFSR|DFFSRE|SDFF|SDFFE|SDFFCE|"
                                                  r"DLATCH|DLATCHSR)_[PN01]*_", kind):
            family = kind[2:].split("_")[0]
            asynchronous = []
            data = list(pins["D"])
            if family != "DLATCH" and family != "DLATCHSR" and "E" in pins:
                data += list(pins["E"])
            if family in ("ALDFF", "ALDFFE"):
                asynchronous = list(pins["L"])
                if any(isinstance(bit, int) for bit in pins["AD"]):
                    fail(f"{name} loads a variable value asynchronously ({source})")
            elif family in ("DFFSR", "DFFSRE", "DLATCHSR"):
                asynchronous = list(pins["R"]) + list(pins["S"])
            elif family in ("SDFF", "SDFFE", "SDFFCE"):
                data += list(pins["R"])
            elif family == "DFF" and "R" in pins:
                asynchronous = list(pins["R"])
            clock = pins["C"] if "C" in pins else pins["E"]
            label, bus = self.bit_name(pins["Q"][0], name)
            element = Element(label, bus, "flop", clock[0], data, asynchronous, source)
            self.add_element(element, pins["Q"])
            return

        if kind.startswith("$_"):
            if kind not in ("$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_", "$_ANDNOT_", "$_ORNOT_",
                            "$_NOT_", "$_BUF_", "$_MUX_", "$_NMUX_"):
                fail(f"no dependency model for {kind} ({name})")
            inputs = [pin for pin in pins if pin not in ("Y",)]
            self.gates[pins["Y"][0]] = (kind, {pin: pins[pin][0] for pin in inputs})
            return

        match = re.fullmatch(r"sky130_fd_sc_hd__([a-z0-9]+?)_\d+", kind)
        if match and match.group(1) in COMBINATIONAL_CELLS:
            output = next(pin for pin, direction in cell["port_directions"].items() if direction == "output")
            self.gates[pins[output][0]] = ("cell", {pin: pins[pin][0] for pin in COMBINATIONAL_CELLS[match.group(1)]})
            return
        if match and match.group(1) == "mux2i":
            self.gates[pins["Y"][0]] = ("$_MUX_", {"A": pins["A0"][0], "B": pins["A1"][0], "S": pins["S"][0]})
            return
        if match and match.group(1) in STORAGE_CELLS:
            clock, data, asynchronous, output = STORAGE_CELLS[match.group(1)]
            element = Element(name, name, "cell", pins[clock][0], [pins[pin][0] for pin in data],
                              [pins[pin][0] for pin in asynchronous], kind)
            self.add_element(element, pins[output])
            return

        # memory macros: each port is a storage element clocked by its own pin
        if kind.startswith("sky130_sram_"):
            for port in ("0", "1"):
                inputs = [bit for pin, bits in pins.items() if re.fullmatch(rf"(csb|web|wmask|addr|din){port}", pin)
                          for bit in bits]
                writes = f"web{port}" in pins
                label = f"{name} port {port}"
                element = Element(label, label, "write port" if writes else "read port", pins[f"clk{port}"][0],
                                  inputs, [], kind)
                self.add_element(element, pins.get(f"dout{port}", []))
            return

        fail(f"no model for cell {kind} ({name})")

    def inputs_of(self, bit):
        # gate inputs that can change the output, with constant selects resolved
        kind, pins = self.gates[bit]
        if kind in ("$_MUX_", "$_NMUX_") and not isinstance(pins["S"], int):
            return [pins["B"] if pins["S"] == "1" else pins["A"]]
        return list(pins.values())

    def cone(self, bits):
        # storage elements and input ports that reach the given bits through gates alone
        found = set()
        ports = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.element_of:
                found.add(self.element_of[bit])
            elif bit in self.gates:
                stack.extend(b for b in self.inputs_of(bit) if isinstance(b, int))
            elif bit in self.ports:
                ports.add(self.ports[bit])
        return found, ports


def analyse(design, clock_port):
    clock_cache = {}
    gates_cache = {}

    def is_clock_gate(element):
        return element.kind == "cell" and element.source.startswith("sky130_fd_sc_hd__sdlclkp")

    def clock_roots(element):
        # clock ports behind a storage element's clock pin, through buffers, muxes and clock gates
        if element in clock_cache:
            return clock_cache[element]
        clock_cache[element] = frozenset()
        roots = set()
        gates = set()
        stack = [element.clock]
        seen = set()
        while stack:
            bit = stack.pop()
            if not isinstance(bit, int) or bit in seen:
                continue
            seen.add(bit)
            if bit in design.ports:
                roots.add(design.ports[bit])
            elif bit in design.gates:
                stack.extend(design.inputs_of(bit))
            elif bit in design.element_of and is_clock_gate(design.element_of[bit]):
                gate = design.element_of[bit]
                roots |= clock_roots(gate)
                gates |= {gate} | gates_cache[gate]
        clock_cache[element] = frozenset(roots)
        gates_cache[element] = frozenset(gates)
        return clock_cache[element]

    origin_cache = {}
    errors = []

    def origins(element):
        # ports whose assertion clears the element asynchronously
        if element in origin_cache:
            return origin_cache[element]
        origin_cache[element] = frozenset()
        sources, ports = design.cone(element.asynchronous)
        result = set(ports)
        for source in sources:
            if source.asynchronous and origins(source):
                result |= origins(source)
            elif clock_roots(source) != {clock_port}:
                errors.append(f"{element.name} is cleared from {source.name}, which no reset clears and which runs "
                              f"on {', '.join(sorted(clock_roots(source))) or 'no clock'}")
        origin_cache[element] = frozenset(result)
        return origin_cache[element]

    reset_ports = set()
    for element in design.elements:
        reset_ports |= origins(element)

    # A read port, and a clock gate that clocks read ports alone, holds nothing that outlives the next read.
    domain = [element for element in design.elements if clock_roots(element) == {clock_port}]
    gates = set()
    for element in domain:
        if element.kind != "read port":
            gates |= gates_cache[element]
    checked = [element for element in domain
               if element.kind != "read port" and (not is_clock_gate(element) or element in gates)]

    crossings = defaultdict(set)
    first_stages = 0
    for element in checked:
        if element.bus.endswith(".first_stage") and Path(element.source.split(":")[0]).name in SYNCHRONIZER_SOURCES:
            first_stages += 1
            continue
        kept = origins(element)
        sources, ports = design.cone(element.data)
        for source in sources:
            for reset in origins(source) - kept:
                crossings[(element.bus, reset)].add(source.bus)
        for port in ports & reset_ports:
            if port not in kept:
                crossings[(element.bus, port)].add(port)

    buses = {element.bus: origins(element) for element in design.elements}
    counts = (f"{len(checked)} {clock_port} storage elements checked, {first_stages} of them synchronizer first "
              f"stages, {len(domain) - len(checked)} read ports and their clock gates left out")
    return crossings, buses, errors, counts


def read_allowed(path):
    allowed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        if len(fields) < 2:
            fail(f"{path}:{number} gives no reason for {fields[0]}")
        allowed[fields[0]] = fields[1]
    return allowed


def main():
    parser = argparse.ArgumentParser(description="registers of one clock that take, as data, registers cleared by a "
                                                 "reset that does not clear them")
    parser.add_argument("sources", nargs="*", help="SystemVerilog sources (default rtl/*.sv)")
    parser.add_argument("--top", default="peppermint_rx")
    parser.add_argument("--clock", default="clk_sys", help="clock port whose registers are checked")
    parser.add_argument("--test-mode", default="test_mode", help="port held at 0")
    parser.add_argument("--allowed", type=Path, default=ALLOWED, help="one-flop capture stages, each with a reason")
    parser.add_argument("--build", type=Path, default=ROOT / "build" / "reset_domains")
    arguments = parser.parse_args()

    sources = arguments.sources or sorted(str(path) for path in (ROOT / "rtl").glob("*.sv"))
    if not arguments.allowed.is_file():
        fail(f"missing {arguments.allowed}")
    allowed = read_allowed(arguments.allowed)
    module = elaborate(sources, arguments.top, arguments.test_mode, arguments.build)
    design = Design(module)
    crossings, buses, errors, counts = analyse(design, arguments.clock)
    for error in errors:
        print(f"reset domains: {error}")

    def cleared_by(bus):
        resets = sorted(buses.get(bus, ()))
        return f"cleared by {', '.join(resets)}" if resets else "no reset"

    failed = []
    used = set()
    for (bus, reset), sources in sorted(crossings.items()):
        line = f"{bus} ({cleared_by(bus)}) takes registers that {reset} clears: {', '.join(sorted(sources))}"
        if bus in allowed:
            used.add(bus)
            print(f"  allowed: {line}\n    because {allowed[bus]}")
        else:
            failed.append((bus, reset))
            print(f"  crossing: {line}")
    for name in sorted(set(allowed) - used):
        print(f"reset domains: {name} is allowed but takes no register of another reset")
        errors.append(name)

    registers = len({bus for bus, _ in failed})
    if failed or errors:
        print(f"reset domains: FAIL, {len(failed)} crossings into {registers} registers, {len(errors)} other errors "
              f"({counts}, {len(used)} allowed)")
        sys.exit(1)
    print(f"reset domains: pass, no crossing ({counts}, {len(used)} allowed)")


if __name__ == "__main__":
    main()
