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

# gate functions, with the pins of each standard cell mapped onto them
FUNCTIONS = {
    "AND": lambda a, b: a & b, "OR": lambda a, b: a | b, "XOR": lambda a, b: a ^ b, "XNOR": lambda a, b: 1 - (a ^ b),
    "NAND": lambda a, b: 1 - (a & b), "NOR": lambda a, b: 1 - (a | b), "ANDNOT": lambda a, b: a & (1 - b),
    "ORNOT": lambda a, b: a | (1 - b), "NOT": lambda a: 1 - a, "BUF": lambda a: a,
}
COMBINATIONAL_CELLS = {
    "and2": ("AND", {"A": "A", "B": "B"}), "and2b": ("ANDNOT", {"A": "B", "B": "A_N"}),
    "or2": ("OR", {"A": "A", "B": "B"}), "nand2": ("NAND", {"A": "A", "B": "B"}),
    "nor2": ("NOR", {"A": "A", "B": "B"}), "xor2": ("XOR", {"A": "A", "B": "B"}), "inv": ("NOT", {"A": "A"}),
    "clkinv": ("NOT", {"A": "A"}), "buf": ("BUF", {"A": "A"}), "clkbuf": ("BUF", {"A": "A"}),
    "mux2i": ("NMUX", {"A": "A0", "B": "A1", "S": "S"}),
}

# clock, data, asynchronous and output pins of the standard cells that store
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
        "setattr -set keep 1 t:sky130_*",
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
        self.write_enable = []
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
        self.values = {}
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
            function = kind[2:-1]
            if function not in FUNCTIONS and function not in ("MUX", "NMUX"):
                fail(f"no dependency model for {kind} ({name})")
            self.gates[pins["Y"][0]] = (function, {pin: bits[0] for pin, bits in pins.items() if pin != "Y"})
            return

        match = re.fullmatch(r"sky130_fd_sc_hd__([a-z0-9]+?)_\d+", kind)
        if match and match.group(1) in COMBINATIONAL_CELLS:
            function, mapping = COMBINATIONAL_CELLS[match.group(1)]
            output = next(pin for pin, direction in cell["port_directions"].items() if direction == "output")
            self.gates[pins[output][0]] = (function, {pin: pins[cell_pin][0] for pin, cell_pin in mapping.items()})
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
                inputs = [bit for pin, bits in pins.items() if re.fullmatch(rf"(csb|wmask|addr|din){port}", pin)
                          for bit in bits]
                write_enable = pins.get(f"web{port}", [])
                label = f"{name} port {port}"
                element = Element(label, label, "write port" if write_enable else "read port", pins[f"clk{port}"][0],
                                  inputs, [], kind)
                element.write_enable = write_enable
                self.add_element(element, pins.get(f"dout{port}", []))
            return

        fail(f"no model for cell {kind} ({name})")

    def value(self, bit, assumed):
        # constant value of a bit, given constants assumed on some bits, or None
        if isinstance(bit, str):
            return int(bit) if bit in ("0", "1") else None
        if bit in assumed:
            return assumed[bit]
        if bit not in self.gates:
            return None
        cache = self.values.setdefault(tuple(sorted(assumed.items())), {})
        if bit in cache:
            return cache[bit]
        cache[bit] = None
        function, pins = self.gates[bit]
        if function in ("MUX", "NMUX"):
            select = self.value(pins["S"], assumed)
            choices = [self.value(pins["A"], assumed), self.value(pins["B"], assumed)]
            result = choices[select] if select is not None else (choices[0] if choices[0] == choices[1] else None)
            if result is not None and function == "NMUX":
                result = 1 - result
        else:
            inputs = [self.value(pins[pin], assumed) for pin in sorted(pins)]
            result = None
            if None not in inputs:
                result = FUNCTIONS[function](*inputs)
            elif function in ("AND", "NAND") and 0 in inputs:
                result = 0 if function == "AND" else 1
            elif function in ("OR", "NOR") and 1 in inputs:
                result = 1 if function == "OR" else 0
            elif function == "ANDNOT" and (inputs[0] == 0 or inputs[1] == 1):
                result = 0
            elif function == "ORNOT" and (inputs[0] == 1 or inputs[1] == 0):
                result = 1
        cache[bit] = result
        return result

    def inputs_of(self, bit, assumed=None):
        # gate inputs that can change the output, with constant selects resolved
        assumed = assumed or {}
        function, pins = self.gates[bit]
        if function in ("MUX", "NMUX"):
            select = self.value(pins["S"], assumed)
            if select is not None:
                return [pins["B"] if select else pins["A"]]
        return [input_bit for input_bit in pins.values() if self.value(input_bit, assumed) is None]

    def cone(self, bits, assumed=None):
        # storage elements and input ports that reach the given bits through gates alone
        assumed = assumed or {}
        found = set()
        ports = set()
        seen = set()
        stack = [bit for bit in bits if self.value(bit, assumed) is None]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.element_of:
                found.add(self.element_of[bit])
            elif bit in self.gates:
                stack.extend(self.inputs_of(bit, assumed))
            elif bit in self.ports:
                ports.add(self.ports[bit])
        return found, ports

    def writing(self, element):
        # Constants under which a memory port writes: its active-low write enable traced back through buffers and
        # inverters to one driver, which is set to the value that enables the write. Anything else gives none.
        if len(element.write_enable) != 1:
            return {}
        bit = element.write_enable[0]
        level = 0
        while bit in self.gates and self.gates[bit][0] in ("NOT", "BUF"):
            function, pins = self.gates[bit]
            level = 1 - level if function == "NOT" else level
            bit = pins["A"]
        return {bit: level} if isinstance(bit, int) else {}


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

    clocked = defaultdict(list)
    for element in checked:
        for gate in gates_cache[element]:
            clocked[gate].append(element)

    # A memory port's contents change only while it writes, so its other pins, and the clock gate of a port that
    # is the gate's only load, are traced under the port's write condition. The write enable is traced as it is.
    def condition(element):
        if element.kind == "write port":
            return design.writing(element)
        loads = clocked.get(element, [])
        if is_clock_gate(element) and len(loads) == 1 and loads[0].kind == "write port":
            return design.writing(loads[0])
        return {}

    crossings = defaultdict(set)
    first_stages = 0
    for element in checked:
        if element.bus.endswith(".first_stage") and Path(element.source.split(":")[0]).name in SYNCHRONIZER_SOURCES:
            first_stages += 1
            continue
        kept = origins(element)
        sources, ports = design.cone(element.data, condition(element))
        enable_sources, enable_ports = design.cone(element.write_enable)
        sources |= enable_sources
        ports |= enable_ports
        for source in sources:
            for reset in origins(source) - kept:
                crossings[(element.bus, reset)].add(source.bus)
        for port in ports & reset_ports:
            if port not in kept:
                crossings[(element.bus, port)].add(port)

    buses = {element.bus: (origins(element), bool(design.cone(element.asynchronous)[0]))
             for element in design.elements}
    counts = (f"{len(checked)} {clock_port} storage elements checked, {first_stages} of them synchronizer first "
              f"stages, {len(domain) - len(checked)} read ports and their clock gates left out")
    return crossings, buses, errors, counts


def read_allowed(path):
    # register, then optionally "from" and the sources it may take, comma-separated, then the reason
    allowed = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        fields = line.split(None, 1)
        sources = None
        if len(fields) == 2 and fields[1].startswith("from "):
            _, listed, *reason = fields[1].split(None, 2)
            sources = set(listed.split(","))
            fields = [fields[0]] + reason
        if len(fields) < 2:
            fail(f"{path}:{number} gives no reason for {fields[0]}")
        allowed[fields[0]] = (sources, fields[1])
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
        resets, cleared = buses.get(bus, ((), False))
        if resets:
            return f"cleared by {', '.join(sorted(resets))}"
        return f"reset asserted on {arguments.clock}" if cleared else "no reset"

    failed = []
    used = set()
    for (bus, reset), sources in sorted(crossings.items()):
        permitted, reason = allowed.get(bus, (set(), ""))
        passed = sources if permitted is None else sources & permitted
        line = f"{bus} ({cleared_by(bus)}) takes registers that {reset} clears: "
        if passed:
            used.add(bus)
            print(f"  allowed: {line}{', '.join(sorted(passed))}\n    because {reason}")
        if sources - passed:
            failed.append((bus, reset))
            print(f"  crossing: {line}{', '.join(sorted(sources - passed))}")
    for name in sorted(set(allowed) - used):
        print(f"reset domains: {name} is allowed but takes none of the registers listed for it")
        errors.append(name)

    registers = len({bus for bus, _ in failed})
    if failed or errors:
        print(f"reset domains: FAIL, {len(failed)} crossings into {registers} registers, {len(errors)} other errors "
              f"({counts}, {len(used)} allowed)")
        sys.exit(1)
    print(f"reset domains: pass, no crossing ({counts}, {len(used)} allowed)")


if __name__ == "__main__":
    main()
