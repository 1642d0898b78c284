"""Liberty, LEF, structural Verilog and DEF read into one netlist graph for the own checks."""

import re
from dataclasses import dataclass, field


class Tally:
    """PASS and FAIL lines of a check, and its closing count."""

    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, text):
        print(f"{'PASS' if ok else 'FAIL'}  {text}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed else 0


class NetlistError(Exception):
    pass


# Liberty

_LIBERTY_TOKEN = re.compile(r'\s+|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def _liberty_tokens(text, path):
    position = 0
    for match in _LIBERTY_TOKEN.finditer(text):
        if match.start() != position:
            raise NetlistError(f"{path}: unreadable text at offset {position}")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise NetlistError(f"{path}: unreadable text at offset {position}")


def _strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


@dataclass
class LibertyGroup:
    kind: str
    args: list
    attributes: dict = field(default_factory=dict)
    groups: list = field(default_factory=list)


def parse_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    tokens = list(_liberty_tokens(text, path))
    root = LibertyGroup("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "}":
            if len(stack) == 1:
                raise NetlistError(f"{path}: unbalanced closing brace")
            stack.pop()
            index += 1
            if index < count and tokens[index] == ";":
                index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        if index + 1 >= count:
            raise NetlistError(f"{path}: file ends after '{name}'")
        following = tokens[index + 1]
        if following == ":":
            values = []
            index += 2
            while index < count and tokens[index] not in (";", "}"):
                values.append(tokens[index].strip('"'))
                index += 1
            if index < count and tokens[index] == ";":
                index += 1
            stack[-1].attributes[name] = " ".join(values)
            continue
        if following == "(":
            args = []
            index += 2
            while index < count and tokens[index] != ")":
                if tokens[index] != ",":
                    args.append(tokens[index].strip('"'))
                index += 1
            if index >= count:
                raise NetlistError(f"{path}: unclosed argument list of '{name}'")
            index += 1
            if index < count and tokens[index] == "{":
                group = LibertyGroup(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes.setdefault(name, args)
                if index < count and tokens[index] == ";":
                    index += 1
            continue
        raise NetlistError(f"{path}: unexpected '{following}' after '{name}'")
    if len(stack) != 1:
        raise NetlistError(f"{path}: {len(stack) - 1} groups left open at the end")
    return root


@dataclass
class Cell:
    name: str
    kind: str = "logic"
    pins: dict = field(default_factory=dict)
    bus_bits: dict = field(default_factory=dict)
    clock_pins: set = field(default_factory=set)
    scan_pins: set = field(default_factory=set)
    async_pins: set = field(default_factory=set)
    functions: dict = field(default_factory=dict)
    state_names: tuple = ()


def _pin_names(expression):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", expression or ""))


def _cell_from_liberty(group):
    cell = Cell(group.args[0])
    outputs = {}
    for pin in (g for g in group.groups if g.kind == "pin"):
        for name in pin.args:
            direction = pin.attributes.get("direction", "")
            if direction not in ("input", "output", "inout", "internal"):
                raise NetlistError(f"cell {cell.name} pin {name}: no direction")
            if direction == "internal":
                continue
            cell.pins[name] = direction
            if pin.attributes.get("clock") == "true":
                cell.clock_pins.add(name)
            if direction == "output":
                outputs[name] = pin.attributes.get("function", "")
                cell.functions[name] = outputs[name]
    for test in (g for g in group.groups if g.kind == "test_cell"):
        for pin in (g for g in test.groups if g.kind == "pin"):
            if pin.attributes.get("signal_type", "") in ("test_scan_in", "test_scan_enable"):
                cell.scan_pins.update(pin.args)
    state = [g for g in group.groups if g.kind in ("ff", "latch", "ff_bank", "latch_bank")]
    inputs = [p for p, d in cell.pins.items() if d == "input"]
    if "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "clock_gate"
    elif state:
        cell.kind = "flop" if state[0].kind.startswith("ff") else "latch"
        cell.state_names = tuple(state[0].args)
        clocked = state[0].attributes.get("clocked_on") or state[0].attributes.get("enable", "")
        cell.clock_pins |= _pin_names(clocked)
        for key in ("clear", "preset"):
            cell.async_pins |= _pin_names(state[0].attributes.get(key, ""))
    elif not outputs:
        cell.kind = "physical"
    elif len(outputs) == 1 and not inputs:
        cell.kind = "tie"
    elif len(outputs) == 1 and len(inputs) == 1:
        function = re.sub(r"[\s()]", "", next(iter(outputs.values())))
        if function == inputs[0]:
            cell.kind = "buffer"
        elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
            cell.kind = "inverter"
    return cell


def _cells_from_lef(path):
    cells = {}
    current = None
    pin = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) >= 2:
                current = Cell(words[1], kind="lef")
                cells[current.name] = current
                pin = None
            elif current is None:
                continue
            elif words[0] == "CLASS":
                current.lef_class = words[1] if len(words) > 1 else ""
            elif words[0] == "PIN" and len(words) >= 2:
                pin = words[1]
                current.pins[pin] = None
            elif words[0] == "DIRECTION" and pin is not None:
                current.pins[pin] = words[1].lower()
            elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                current.pins.pop(pin, None)
                pin = None
            elif words[0] == "END" and len(words) >= 2:
                if pin is not None and words[1] == pin:
                    pin = None
                elif words[1] == current.name:
                    missing = [p for p, d in current.pins.items() if d is None]
                    if missing:
                        raise NetlistError(f"{path}:{number}: {current.name} pins without direction: {missing[:3]}")
                    current = None
    return cells


class Library:
    def __init__(self, liberty_files, lef_files):
        self.cells = {}
        for path in liberty_files:
            root = parse_liberty(path)
            libraries = [g for g in root.groups if g.kind == "library"]
            if not libraries:
                raise NetlistError(f"{path}: no library group")
            for group in libraries[0].groups:
                if group.kind == "cell" and group.args:
                    cell = _cell_from_liberty(group)
                    if any(p.endswith("]") or "[" in p for p in cell.pins) or any(g.kind == "bus" for g in group.groups):
                        continue
                    self.cells.setdefault(cell.name, cell)
        for path in lef_files:
            for name, lef_cell in _cells_from_lef(path).items():
                if name in self.cells:
                    continue
                lef_class = getattr(lef_cell, "lef_class", "")
                cell = Cell(name, kind="macro" if lef_class == "BLOCK" else "physical")
                if cell.kind == "physical" and any(d == "output" for d in lef_cell.pins.values()):
                    raise NetlistError(f"{path}: {name} has outputs but no Liberty model")
                for pin, direction in lef_cell.pins.items():
                    cell.pins[pin] = direction
                    match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
                    if match:
                        cell.bus_bits.setdefault(match.group(1), []).append(int(match.group(2)))
                if cell.kind == "macro":
                    cell.clock_pins = {p for p in cell.pins if re.search(r"(^|_)CLK$", p)}
                self.cells[name] = cell

    def cell(self, name):
        if name not in self.cells:
            raise NetlistError(f"no Liberty or LEF view of cell '{name}'")
        return self.cells[name]


# Netlist graph

@dataclass
class Instance:
    name: str
    master: str
    cell: Cell
    pins: dict = field(default_factory=dict)
    location: tuple = None


class Netlist:
    def __init__(self, library):
        self.library = library
        self.instances = {}
        self.ports = {}
        self.net_names = {}
        self.drivers = {}
        self.loads = {}
        self.source = ""

    def finish(self):
        self.drivers = {}
        self.loads = {}
        for instance in self.instances.values():
            for pin, net in instance.pins.items():
                direction = instance.cell.pins.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.name}: cell {instance.master} has no pin {pin}")
                if direction in ("output", "inout"):
                    self.drivers.setdefault(net, []).append((instance.name, pin))
                if direction in ("input", "inout"):
                    self.loads.setdefault(net, []).append((instance.name, pin))
        for port, (direction, net) in self.ports.items():
            if direction in ("input", "inout"):
                self.drivers.setdefault(net, []).append((None, port))
            if direction in ("output", "inout"):
                self.loads.setdefault(net, []).append((None, port))
        if not self.instances:
            raise NetlistError(f"{self.source}: no instances")

    def registers(self, kinds=("flop",)):
        return [i for i in self.instances.values() if i.cell.kind in kinds]

    def through_buffers(self, net, seen=None):
        """Load pins of a net, looking through buffers and inverters."""
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        result = []
        for instance_name, pin in self.loads.get(net, []):
            if instance_name is None:
                result.append((None, pin))
                continue
            instance = self.instances[instance_name]
            if instance.cell.kind in ("buffer", "inverter"):
                for out_pin, direction in instance.cell.pins.items():
                    if direction == "output" and out_pin in instance.pins:
                        result.extend(self.through_buffers(instance.pins[out_pin], seen))
            elif instance.cell.kind != "physical":
                result.append((instance_name, pin))
        return result

    def source_of(self, net, limit=200):
        """The first driver that is not a buffer or inverter, and the inversion count."""
        inversions = 0
        for _ in range(limit):
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return (None, f"net:{self.net_names.get(net, net)}"), inversions
            instance_name, pin = drivers[0]
            if instance_name is None:
                return (None, pin), inversions
            instance = self.instances[instance_name]
            if instance.cell.kind not in ("buffer", "inverter"):
                return (instance_name, pin), inversions
            if instance.cell.kind == "inverter":
                inversions += 1
            inputs = [p for p, d in instance.cell.pins.items() if d == "input"]
            net = instance.pins.get(inputs[0])
            if net is None:
                return (instance_name, inputs[0]), inversions
        raise NetlistError(f"buffer chain longer than {limit} cells")


# Verilog

_VERILOG_TOKEN = re.compile(
    r"\s+|\\\S+|\(\*.*?\*\)|[A-Za-z_][A-Za-z0-9_$]*|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+"
    r"|[()\[\]{},;.:=#]",
    re.S,
)


def _verilog_tokens(text, path):
    tokens = []
    position = 0
    for match in _VERILOG_TOKEN.finditer(text):
        if match.start() != position:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
        position = match.end()
        token = match.group(0)
        if token.isspace() or token.startswith("(*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        tokens.append(token)
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{path}:{line}: unreadable text '{text[position:position + 20]}'")
    return tokens


def _constant_bits(token):
    match = re.fullmatch(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        value = int(token)
        return [str((value >> i) & 1) for i in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if any(c in "xz?" for c in digits):
            bits = [digits[0] if digits[0] in "xz" else "x"] * width
        else:
            value = int(digits)
            bits = [str((value >> i) & 1) for i in reversed(range(width))]
        return bits
    per_digit = {"b": 1, "o": 3, "h": 4}[base]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend(["x" if digit == "?" else digit] * per_digit)
        else:
            bits.extend(format(int(digit, 16), f"0{per_digit}b"))
    if len(bits) < width:
        bits = ["0"] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


class _UnionFind:
    def __init__(self):
        self.parent = {}

    def find(self, key):
        parent = self.parent.setdefault(key, key)
        if parent != key:
            root = self.find(parent)
            self.parent[key] = root
            return root
        return key

    def union(self, first, second):
        a, b = self.find(first), self.find(second)
        if a == b:
            return
        if b.startswith("const:"):
            a, b = b, a
        if a.startswith("const:") and b.startswith("const:"):
            raise NetlistError(f"constants {a} and {b} joined")
        self.parent[b] = a


@dataclass
class _Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    widths: dict = field(default_factory=dict)
    assigns: list = field(default_factory=list)
    instances: list = field(default_factory=list)


class _VerilogParser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def error(self, message):
        context = " ".join(self.tokens[max(0, self.index - 4):self.index + 4])
        raise NetlistError(f"{self.path}: {message} near '{context}'")

    def peek(self, offset=0):
        position = self.index + offset
        return self.tokens[position] if position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.error("unexpected end of file")
        if expected is not None and token != expected:
            self.error(f"expected '{expected}'")
        self.index += 1
        return token

    def identifier(self):
        token = self.take()
        if token in "()[]{},;.:=#" or token[0].isdigit() or "'" in token:
            self.error(f"expected a name, found '{token}'")
        return token

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.error(f"expected a constant index, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        modules = {}
        while self.peek() is not None:
            if self.peek() != "module":
                self.error("expected 'module'")
            module = self.module()
            modules[module.name] = module
        return modules

    def module(self):
        self.take("module")
        module = _Module(self.identifier())
        if self.peek() == "#":
            self.error("parameterised modules are not read")
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    direction = self.take()
                    if self.peek() in ("wire", "logic"):
                        self.take()
                    width = self.range()
                    name = self.identifier()
                    module.ports.append(name)
                    module.directions[name] = direction
                    module.widths[name] = width
                else:
                    module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            keyword = self.peek()
            if keyword is None:
                self.error(f"module {module.name} has no endmodule")
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module)
            elif keyword == "assign":
                self.take("assign")
                while True:
                    left = self.expression()
                    self.take("=")
                    right = self.expression()
                    module.assigns.append((left, right))
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            else:
                self.instance(module)
        self.take("endmodule")
        return module

    def declaration(self, module):
        keyword = self.take()
        if self.peek() in ("wire", "logic", "reg"):
            self.take()
        width = self.range()
        while True:
            name = self.identifier()
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
                module.widths[name] = width
            elif keyword in ("supply0", "supply1"):
                module.assigns.append(([("net", name, None)], [("const", keyword[-1])]))
                module.widths.setdefault(name, width)
            else:
                module.widths.setdefault(name, width)
            if self.peek() == "=":
                self.error("net declaration with an assignment")
            if self.peek() == ",":
                self.take(",")
                continue
            break
        self.take(";")

    def instance(self, module):
        master = self.identifier()
        if self.peek() == "#":
            self.take("#")
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.identifier()
        if self.peek() == "[":
            self.error("instance arrays are not read")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.error(f"instance {name}: connections by order are not read")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            connections[pin] = None if self.peek() == ")" else self.expression()
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((master, name, connections))

    def expression(self):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek(1) == "{" and (self.peek() or "").isdigit():
                count = self.number()
                self.take("{")
                inner = self.concatenation_items()
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.concatenation_items()
            self.take("}")
            return bits
        if token is not None and (token[0].isdigit() or token.startswith("'")):
            self.take()
            return [("const", bit) for bit in _constant_bits(token)]
        name = self.identifier()
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            if self.peek() == ":":
                self.take(":")
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [("net", name, i) for i in range(high, low + step, step)]
            self.take("]")
            return [("net", name, high)]
        return [("net", name, None)]

    def concatenation_items(self):
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek() == ",":
                self.take(",")
                continue
            return bits


def read_verilog(path, library, top=None):
    with open(path) as handle:
        text = _strip_comments(handle.read())
    modules = _VerilogParser(_verilog_tokens(text, path), path).modules()
    if not modules:
        raise NetlistError(f"{path}: no module")
    if top is None:
        used = {m for module in modules.values() for m, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"{path}: top module not given and not unique: {tops}")
        top = tops[0]
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")

    netlist = Netlist(library)
    netlist.source = path
    joins = _UnionFind()

    def expand(module, bits, prefix):
        keys = []
        for bit in bits:
            if bit[0] == "const":
                keys.append(f"const:{bit[1]}")
                continue
            _, name, index = bit
            width = module.widths.get(name)
            if name not in module.widths and name not in module.directions:
                raise NetlistError(f"{path}: module {module.name} uses undeclared net '{name}'")
            if index is None and width is not None:
                msb, lsb = width
                step = -1 if msb >= lsb else 1
                keys.extend(f"{prefix}{name}[{i}]" for i in range(msb, lsb + step, step))
            elif index is None:
                keys.append(f"{prefix}{name}")
            else:
                if width is None:
                    raise NetlistError(f"{path}: bit select of scalar '{name}' in {module.name}")
                keys.append(f"{prefix}{name}[{index}]")
        return keys

    def port_keys(module, port, prefix):
        return expand(module, [("net", port, None)], prefix)

    instance_pins = []

    def build(module, prefix, depth):
        if depth > 64:
            raise NetlistError(f"{path}: hierarchy deeper than 64 levels")
        for left, right in module.assigns:
            left_keys = expand(module, left, prefix)
            right_keys = expand(module, right, prefix)
            if len(right_keys) < len(left_keys):
                right_keys = ["const:0"] * (len(left_keys) - len(right_keys)) + right_keys
            for a, b in zip(left_keys, right_keys[len(right_keys) - len(left_keys):]):
                joins.union(a, b)
        for master, name, connections in module.instances:
            full_name = prefix + name
            if master in modules:
                child = modules[master]
                child_prefix = full_name + "."
                for pin, bits in connections.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {full_name} connects unknown port {pin} of {master}")
                    if bits is None:
                        continue
                    inner = port_keys(child, pin, child_prefix)
                    outer = expand(module, bits, prefix)
                    if len(outer) != len(inner):
                        raise NetlistError(f"{path}: {full_name}.{pin} is {len(inner)} bits, connected to {len(outer)}")
                    for a, b in zip(inner, outer):
                        joins.union(a, b)
                build(child, child_prefix, depth + 1)
                continue
            cell = library.cell(master)
            instance = Instance(full_name, master, cell)
            if full_name in netlist.instances:
                raise NetlistError(f"{path}: instance {full_name} defined twice")
            netlist.instances[full_name] = instance
            for pin, bits in connections.items():
                if bits is None:
                    continue
                if pin in cell.pins:
                    keys = expand(module, bits, prefix)
                    if len(keys) != 1:
                        raise NetlistError(f"{path}: {full_name}.{pin} is one bit, connected to {len(keys)}")
                    instance_pins.append((instance, pin, keys[0]))
                elif pin in cell.bus_bits:
                    indexes = sorted(cell.bus_bits[pin], reverse=True)
                    keys = expand(module, bits, prefix)
                    if len(keys) != len(indexes):
                        raise NetlistError(f"{path}: {full_name}.{pin} is {len(indexes)} bits, connected to {len(keys)}")
                    for index, key in zip(indexes, keys):
                        instance_pins.append((instance, f"{pin}[{index}]", key))
                else:
                    raise NetlistError(f"{path}: {full_name} ({master}) has no pin {pin}")

    top_module = modules[top]
    build(top_module, "", 0)
    for port in top_module.ports:
        direction = top_module.directions.get(port)
        if direction is None:
            raise NetlistError(f"{path}: port {port} of {top} has no direction")
        for key in port_keys(top_module, port, ""):
            netlist.ports[key] = (direction, key)

    roots = {}
    for instance, pin, key in instance_pins:
        root = joins.find(key)
        roots.setdefault(root, key)
        instance.pins[pin] = root
    for port, (direction, key) in list(netlist.ports.items()):
        netlist.ports[port] = (direction, joins.find(key))
    for key in list(joins.parent):
        root = joins.find(key)
        if root not in netlist.net_names or netlist.net_names[root].startswith("_"):
            netlist.net_names[root] = key
    netlist.finish()
    return netlist


# DEF

def _def_name(text):
    return text.replace("\\", "")


def read_def(path, library):
    netlist = Netlist(library)
    netlist.source = path
    section = None
    statement = []
    units = 1000

    def take_statement(words):
        nonlocal units
        if not words:
            return
        if section is None:
            if words[0] == "UNITS" and len(words) >= 4:
                units = int(words[3])
            return
        if words[0] != "-":
            raise NetlistError(f"{path}: unreadable {section} statement '{' '.join(words[:6])}'")
        name = _def_name(words[1])
        if section == "COMPONENTS":
            master = words[2]
            instance = Instance(name, master, library.cell(master))
            for position, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER") and words[position + 1] == "(":
                    instance.location = (int(words[position + 2]) / units, int(words[position + 3]) / units)
            netlist.instances[name] = instance
        elif section == "PINS":
            direction = None
            net = None
            for position, word in enumerate(words):
                if word == "DIRECTION":
                    direction = words[position + 1].lower()
                if word == "NET":
                    net = _def_name(words[position + 1])
            if direction is None or net is None:
                raise NetlistError(f"{path}: pin {name} without net or direction")
            netlist.ports[name] = (direction, net)
        elif section == "NETS":
            position = 2
            while position < len(words) and words[position] == "(":
                if position + 3 >= len(words) or words[position + 3] != ")":
                    raise NetlistError(f"{path}: unreadable connection in net {name}")
                owner, pin = words[position + 1], _def_name(words[position + 2])
                if owner == "PIN":
                    pending_ports.append((pin, name))
                else:
                    instance = netlist.instances.get(_def_name(owner))
                    if instance is None:
                        raise NetlistError(f"{path}: net {name} names unknown component {owner}")
                    if pin not in instance.cell.pins:
                        raise NetlistError(f"{path}: net {name}: {instance.master} has no pin {pin}")
                    instance.pins[pin] = name
                position += 4
            if position < len(words) and words[position] not in ("+", ";"):
                raise NetlistError(f"{path}: unreadable net {name} at '{words[position]}'")
            netlist.net_names[name] = name

    pending_ports = []
    seen_sections = set()
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    seen_sections.add(section)
                elif words[0] == "SPECIALNETS":
                    section = "SPECIALNETS"
                elif words[0] == "UNITS":
                    take_statement(words)
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise NetlistError(f"{path}:{number}: unterminated statement in {section}")
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            for word in words:
                if word == ";":
                    take_statement(statement)
                    statement = []
                else:
                    statement.append(word)
    if section is not None:
        raise NetlistError(f"{path}: section {section} has no END")
    for required in ("COMPONENTS", "NETS"):
        if required not in seen_sections:
            raise NetlistError(f"{path}: no {required} section")
    for port, net in pending_ports:
        if port not in netlist.ports:
            raise NetlistError(f"{path}: net {net} names unknown pin {port}")
        netlist.ports[port] = (netlist.ports[port][0], net)
    netlist.finish()
    return netlist


def read_netlist(path, library, top=None):
    if path.endswith(".def"):
        return read_def(path, library)
    return read_verilog(path, library, top)


def under(name, scope):
    """True when an instance name lies in the hierarchy of scope (either separator)."""
    return name == scope or name.startswith(scope + ".") or name.startswith(scope + "/")


def register_bit(name, scope):
    """RTL name and bit of a register instance, relative to scope, without tool suffixes."""
    local = name[len(scope) + 1:] if scope else name
    previous = None
    while previous != local:
        previous = local
        local = re.sub(r"(\$_[A-Z0-9_]+_|_copy\d+)$", "", local)
    return re.sub(r"_reg((\[\d+\])*)$", r"\1", local)


def register_base(name, scope):
    """RTL name of a register instance, relative to scope, without bit index or tool suffixes."""
    return re.sub(r"(\[\d+\])+$", "", register_bit(name, scope))


def glob(pattern):
    """Only * and ? are wildcards, so bit indexes can be written as they are."""
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern) + r"\Z")


def parse_function(text):
    """Liberty Boolean function as a tree: ("var", name), ("const", bit), ("not", x), ("and"|"or"|"xor", x, y, ..)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand_start(token):
        return token is not None and (token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token))

    def primary():
        if peek() is None:
            raise NetlistError(f"function '{text}': ends early")
        token = take()
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = disjunction()
            if peek() != ")":
                raise NetlistError(f"function '{text}': unbalanced parentheses")
            take()
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("var", token)
        else:
            raise NetlistError(f"function '{text}': unexpected '{token}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        nodes = [primary()]
        while peek() == "^":
            take()
            nodes.append(primary())
        return nodes[0] if len(nodes) == 1 else ("xor", *nodes)

    def conjunction():
        nodes = [exclusive()]
        while peek() in ("*", "&") or operand_start(peek()):
            if peek() in ("*", "&"):
                take()
            nodes.append(exclusive())
        return nodes[0] if len(nodes) == 1 else ("and", *nodes)

    def disjunction():
        nodes = [conjunction()]
        while peek() in ("+", "|"):
            take()
            nodes.append(conjunction())
        return nodes[0] if len(nodes) == 1 else ("or", *nodes)

    tree = disjunction()
    if position != len(tokens):
        raise NetlistError(f"function '{text}': unread text from '{tokens[position]}'")
    return tree
