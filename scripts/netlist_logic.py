"""Gate-level netlists as logic: parsing, cell functions from Liberty, and random-pattern signatures.

A signature is the value of a net under many random states of the cut points (register outputs, ports and
macro outputs), packed into one integer. Equal signatures mark nets that are very likely equal functions;
sign-off's equivalence check proves the result.
"""
import random
import re

LIBERTY_OPERATORS = [("!", "~"), ("+", "|"), ("*", "&")]


def liberty_expression(text, pins):
    expression = text.strip().strip('"')
    for old, new in LIBERTY_OPERATORS:
        expression = expression.replace(old, new)
    expression = re.sub(r"\b1\b", "ONES", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression)) - {"ONES"})
    for name in names:
        if name not in pins:
            raise ValueError(f"liberty: unknown pin {name} in {text}")
    return expression, names


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.kind = "comb"
        self.next_state = None
        self.clock = None
        self.gate = None
        self.max_capacitance = {}

    def compile(self):
        self.functions = {}
        for pin, text in self.outputs.items():
            if text is None:
                continue
            expression, names = liberty_expression(text, set(self.inputs) | {"IQ", "IQ_N"})
            source = f"lambda ONES{''.join(', ' + name for name in names)}: ({expression})"
            self.functions[pin] = (eval(source), names)


def read_liberty(path):
    cells = {}
    cell = None
    pin = None
    group = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            opened = re.match(r'(\w+)\s*\((.*)\)\s*\{', stripped)
            if opened:
                kind, name = opened.groups()
                name = name.split(",")[0].strip().strip('"')
                group.append(kind)
                if kind == "cell" and len(group) == 2:
                    cell = Cell(name)
                    cells[name] = cell
                elif kind in ("pin", "bus") and cell is not None and "test_cell" not in group:
                    pin = name
                elif kind in ("ff", "latch") and cell is not None and cell.kind != "gate" and "test_cell" not in group:
                    cell.kind = kind
                if stripped.endswith("}"):
                    group.pop()
                continue
            if stripped.startswith("}") or stripped == "}":
                closed = group.pop() if group else None
                if closed in ("pin", "bus"):
                    pin = None
                elif closed == "cell":
                    cell = None
                continue
            if cell is None or "test_cell" in group:
                continue
            attribute = re.match(r'(\w+)\s*:\s*(.+?)\s*;', stripped)
            if not attribute:
                continue
            key, value = attribute.groups()
            value = value.strip('"')
            inside = group[-1] if group else None
            if inside in ("pin", "bus") and pin is not None:
                if key == "direction":
                    if value == "input":
                        cell.inputs.append(pin)
                    elif value == "output":
                        cell.outputs.setdefault(pin, None)
                elif key == "function":
                    cell.outputs[pin] = value
                elif key == "max_capacitance":
                    cell.max_capacitance[pin] = float(value)
                elif key == "clock_gate_enable_pin" and value == "true":
                    cell.kind = "gate"
                elif key == "clock_gate_test_pin" and value == "true":
                    cell.kind = "gate"
            elif inside in ("ff", "latch"):
                if key == "next_state" or key == "data_in":
                    cell.next_state = value
                elif key == "clocked_on" or key == "enable":
                    cell.clock = value
            elif inside == "cell" and key == "clock_gating_integrated_cell":
                cell.kind = "gate"
    for cell in cells.values():
        if cell.kind == "gate":
            cell.outputs = {pin: None for pin in cell.outputs}
        cell.compile()
    return cells


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name


class Netlist:
    """One flat module: instances with their pin nets, and assigns."""

    def __init__(self, path):
        self.instances = {}
        self.ports = {}
        self.assigns = []
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        body = text[text.index(";") + 1:text.rindex("endmodule")]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            head = statement.split(None, 1)[0]
            if head in ("input", "output", "inout"):
                self.declare(head, statement)
            elif head == "wire":
                continue
            elif head == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                self.assigns.append((self.net(left), self.net(right)))
            else:
                self.instance(statement)

    def declare(self, direction, statement):
        match = re.match(r"\w+\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        names = [unescape(name) for name in match.group(4).split(",")]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction

    def net(self, text):
        text = text.strip()
        if re.fullmatch(r"1'b[01]", text):
            return text
        if text.startswith("\\"):
            return text[1:].strip()
        return text

    def instance(self, statement):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise ValueError(f"netlist: can't read statement: {statement[:120]}")
        cell, name, pins = match.groups()
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            net = net.strip()
            if net.startswith("{"):
                bits = [self.net(part) for part in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for index, bit in enumerate(reversed(bits)):
                    connections[f"{pin}[{index}]"] = bit
            elif net:
                connections[pin] = self.net(net)
        self.instances[unescape(name)] = (cell, connections)


def register_name(instance):
    """The RTL register of a flop instance: its name without the synthesis suffix."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


class Logic:
    """Signatures of every net of a netlist under random cut-point values keyed by name."""

    def __init__(self, netlist, cells, width=8192, seed=1, hold=None, cut_values=None, guide=None):
        self.netlist = netlist
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.hold = hold or {}
        self.values = {}
        self.drivers = {}
        self.registers = {}
        self.gates = {}
        self.cut_values = cut_values if cut_values is not None else {}
        self.guide = guide or {}
        self.build()

    def random_value(self, key):
        if key in self.cut_values:
            return self.cut_values[key]
        generator = random.Random(f"{self.seed}:{key}")
        share = self.width // 8

        def word(count, combine, size=share):
            bits = generator.getrandbits(size)
            for _ in range(count - 1):
                bits = combine(bits, generator.getrandbits(size))
            return bits

        # half of the patterns at biases of 1/2, 1/8, 7/8 and 1/32, so that wide decodes are reached, and half
        # with the guided cut points at their own bias
        slices = [word(1, int.__and__), word(3, int.__and__), word(3, int.__or__), word(5, int.__and__)]
        if key in self.guide:
            bias = self.guide[key]
            guided = (1 << 4 * share) - 1 if bias >= 1 else 0 if bias <= 0 else word(1, int.__and__, 4 * share)
        else:
            guided = word(1, int.__and__, 4 * share)
        value = 0
        for index, bits in enumerate(slices):
            value |= bits << index * share
        value |= guided << 4 * share
        self.cut_values[key] = value
        return value

    def build(self):
        netlist = self.netlist
        for name, (cell_name, connections) in netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is None and not connections:
                continue
            if cell is None:
                raise ValueError(f"netlist: no Liberty view of {cell_name} ({name})")
            for pin, net in connections.items():
                if pin.split("[")[0] not in cell.outputs:
                    continue
                if cell.kind == "comb" and cell.outputs[pin.split("[")[0]] is None:
                    self.drivers[net] = ("macro", name, pin)
                else:
                    self.drivers[net] = ("cell", name, pin)
        for left, right in netlist.assigns:
            self.drivers[left] = ("assign", right, None)
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port, None)

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            missing = self.missing_inputs(current)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = self.evaluate(current)
            stack.pop()
        return self.values[net]

    def inputs_of(self, net):
        driver = self.drivers.get(net)
        if driver is None or driver[0] in ("port", "macro"):
            return []
        if driver[0] == "assign":
            return [driver[1]] if not driver[1].startswith("1'b") else []
        kind, name, pin = driver
        cell_name, connections = self.netlist.instances[name]
        cell = self.cells[cell_name]
        if cell.kind != "comb":
            return []
        function, names = cell.functions[pin]
        return [connections[input_pin] for input_pin in names if input_pin in connections]

    def missing_inputs(self, net):
        return [source for source in self.inputs_of(net) if source not in self.values]

    def evaluate(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return self.mask
        if net in self.hold:
            return self.mask if self.hold[net] else 0
        driver = self.drivers.get(net)
        if driver is None:
            return 0
        kind, name, pin = driver
        if kind == "port":
            return self.random_value(f"port:{name}")
        if kind == "macro":
            return self.random_value(f"macro:{name}/{pin}")
        if kind == "assign":
            return self.value(name) if not name.startswith("1'b") else (self.mask if name == "1'b1" else 0)
        cell_name, connections = self.netlist.instances[name]
        cell = self.cells[cell_name]
        if cell.kind == "ff":
            return self.random_value(f"reg:{self.register_of(name)}:{pin}")
        if cell.kind in ("latch", "gate"):
            return self.random_value(f"cell:{name}/{pin}")
        function, names = cell.functions[pin]
        arguments = []
        for input_pin in names:
            source = connections.get(input_pin)
            arguments.append(self.values[source] if source is not None else 0)
        return function(self.mask, *arguments) & self.mask

    def register_of(self, instance):
        """A spare flop put to use goes by the register on its output net."""
        connections = self.netlist.instances[instance][1]
        if instance.startswith("spare_") and "." in connections.get("Q", ""):
            return connections["Q"]
        return register_name(instance)

    def clock_enable(self, instance, pin="CLK"):
        """The product of the clock gates' enables on the way from a register's clock pin to the root."""
        enable = self.mask
        cell_name, connections = self.netlist.instances[instance]
        net = connections.get(pin)
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.drivers.get(net)
            if driver is None or driver[0] != "cell":
                break
            name = driver[1]
            gate_cell, gate_connections = self.netlist.instances[name]
            cell = self.cells[gate_cell]
            if cell.kind == "gate":
                opened = self.value(gate_connections["GATE"]) if "GATE" in gate_connections else self.mask
                if "SCE" in gate_connections:
                    opened |= self.value(gate_connections["SCE"])
                enable &= opened
                net = gate_connections.get("CLK")
            elif cell.kind == "comb" and len(cell.inputs) == 1:
                net = gate_connections.get(cell.inputs[0])
            else:
                break
        return enable

    def flops(self):
        result = {}
        for name, (cell_name, connections) in self.netlist.instances.items():
            cell = self.cells.get(cell_name)
            if cell is not None and cell.kind == "ff":
                result[name] = (cell, connections)
        return result

    def next_state(self, instance):
        """Next state of a flop at a clock edge in functional mode: its data pin where the clock is enabled."""
        cell_name, connections = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        expression, names = liberty_expression(cell.next_state, set(cell.inputs) | {"IQ", "IQ_N"})
        function = eval(f"lambda ONES, {', '.join(names)}: ({expression})")
        output = "Q" if "Q" in connections else next(iter(cell.outputs))
        current = self.value(connections[output]) if output in connections else 0
        held = {"IQ": current, "IQ_N": ~current & self.mask}
        arguments = [held[pin] if pin in held else self.value(connections[pin]) if pin in connections else 0
                     for pin in names]
        data = function(self.mask, *arguments) & self.mask
        enable = self.clock_enable(instance)
        return (data & enable) | (current & ~enable & self.mask)


def load(path, cells, **options):
    return Logic(Netlist(path), cells, **options)
