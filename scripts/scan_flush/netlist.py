import re
from pathlib import Path

KIT_PREFIX = "sky130_fd_sc_hd__"
KIT_OUTPUTS = {"Q", "Q_N", "X", "Y", "Z", "GCLK", "HI", "LO", "SUM", "COUT", "COUT_N"}
MACRO_OUTPUTS = {"sky130_sram_2kbyte_1rw1r_32x512_8": {"dout0", "dout1"}}

BUFFERS = {
    "buf", "bufbuf", "clkbuf", "clkdlybuf4s15", "clkdlybuf4s18", "clkdlybuf4s25",
    "clkdlybuf4s50", "dlygate4sd1", "dlygate4sd2", "dlygate4sd3", "dlymetal6s2s",
    "dlymetal6s4s", "dlymetal6s6s", "probe_p", "lpflow_clkbufkapwr",
}
INVERTERS = {"inv", "clkinv", "clkinvlp", "bufinv", "lpflow_clkinvkapwr"}
CLOCK_GATES = {"sdlclkp", "dlclkp"}

TOKEN = re.compile(
    r"(?P<skip>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)"
    r"|(?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)"
    r"|(?P<directive>`[A-Za-z_]\w*)"
    r"|(?P<symbol>[()\[\]{},;:.=#])",
    re.S,
)

DIRECTIVE = re.compile(r"^[ \t]*`(timescale|default_nettype|celldefine|endcelldefine|resetall)\b[^\n]*", re.M)
SIMPLE_NAME = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "wand", "wor", "supply0", "supply1", "reg"}
SKIPPED = {"parameter", "localparam", "defparam", "timeunit", "timeprecision", "genvar", "integer"}


class NetlistError(Exception):
    pass


def cell_base(cell_type):
    if not cell_type.startswith(KIT_PREFIX):
        return None
    return re.sub(r"_\d+$", "", cell_type[len(KIT_PREFIX):])


def cell_kind(cell_type):
    base = cell_base(cell_type)
    if base is None:
        return "other"
    if base in BUFFERS:
        return "buffer"
    if base in INVERTERS:
        return "inverter"
    if base in CLOCK_GATES:
        return "clock_gate"
    if re.match(r"s(e)?df", base):
        return "scan_flop"
    if re.match(r"(e)?df", base):
        return "flop"
    if re.match(r"dl[rx][tb][np]$", base):
        return "latch"
    return "logic"


def constant_bits(text):
    match = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    if not match:
        value = int(text)
        return [f"<{bit}>" for bit in format(value, "032b")]
    width = int(match.group(1)) if match.group(1) else 32
    radix = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    bits = ""
    if radix == "d":
        if digits in ("x", "z", "?"):
            bits = digits * width
        else:
            bits = format(int(digits), "b")
    else:
        size = {"b": 1, "o": 3, "h": 4}[radix]
        for digit in digits:
            if digit in "xz?":
                bits += digit * size
            else:
                bits += format(int(digit, 16), f"0{size}b")
    bits = bits.replace("?", "z")
    if len(bits) < width:
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = fill * (width - len(bits)) + bits
    return [f"<{bit}>" for bit in bits[-width:]]


class Instance:
    __slots__ = ("type", "name", "connections", "pins")

    def __init__(self, cell_type, name, connections):
        self.type = cell_type
        self.name = name
        self.connections = connections
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.parent = {}

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction=None):
        result = []
        for port in self.ports:
            if direction is None or self.directions.get(port) == direction:
                result.extend(self.bits(port))
        return result

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left == right:
            return
        # a constant or a port stays the representative
        if right.startswith("<") or (right in self.port_set and not left.startswith("<")):
            left, right = right, left
        self.parent[right] = left

    def resolve(self, modules):
        self.port_set = set(self.port_bits())
        for left, right in self.assigns:
            for left_bit, right_bit in zip(reversed(left), reversed(right)):
                self.join(left_bit, right_bit)
        self.loads = {}
        self.drivers = {}
        for instance in self.instances:
            child = modules.get(instance.type)
            for pin, bits in instance.connections.items():
                if not bits:
                    continue
                if child is not None and pin in child.directions:
                    names = child.bits(pin)
                    if len(bits) != len(names):
                        raise NetlistError(f"{self.name}: {instance.name}.{pin} has {len(bits)} bits, {child.name} has {len(names)}")
                    output = child.directions[pin] == "output"
                elif child is not None:
                    raise NetlistError(f"{self.name}: {instance.name} connects {pin}, which {child.name} lacks")
                elif len(bits) > 1:
                    names = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                    output = pin in MACRO_OUTPUTS.get(instance.type, ())
                else:
                    names = [pin]
                    output = pin in KIT_OUTPUTS or pin in MACRO_OUTPUTS.get(instance.type, ())
                for name, bit in zip(names, bits):
                    net = self.find(bit)
                    instance.pins[name] = net
                    table = self.drivers if output else self.loads
                    table.setdefault(net, []).append((instance, name))
        for bit in self.port_bits("input"):
            self.drivers.setdefault(self.find(bit), []).append((None, bit))


class Parser:
    def __init__(self, text, path):
        self.path = path
        text = DIRECTIVE.sub("", text)
        self.tokens = []
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                self.fail_at(text, position)
            position = match.end()
            kind = match.lastgroup
            if kind == "skip":
                continue
            value = match.group()
            if kind == "escaped":
                value = value[1:] if SIMPLE_NAME.match(value[1:]) else value
                kind = "name"
            self.tokens.append((kind, value))
        if position != len(text):
            self.fail_at(text, position)
        self.index = 0

    def fail_at(self, text, position):
        line = text.count("\n", 0, position) + 1
        raise NetlistError(f"{self.path}:{line}: cannot read {text[position:position + 20]!r}")

    def peek(self, offset=0):
        index = self.index + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise NetlistError(f"{self.path}: expected {value or 'a token'}, found {token[1]!r} (token {self.index})")
        self.index += 1
        return token[1]

    def skip_statement(self):
        while self.take() != ";":
            pass

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            kind, value = self.peek()
            if value == "module":
                module = self.module()
                result[module.name] = module
            elif kind == "directive":
                raise NetlistError(f"{self.path}: {value} is not read here")
            else:
                raise NetlistError(f"{self.path}: unexpected {value!r} outside a module")
        return result

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        self.take("module")
        module = Module(self.take())
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        if self.peek()[1] == "(":
            self.take()
            direction = None
            width = None
            while self.peek()[1] != ")":
                value = self.take()
                if value in ("input", "output", "inout"):
                    direction = value
                    width = None
                elif value in ("wire", "logic", "reg"):
                    continue
                elif value == "[":
                    self.index -= 1
                    width = self.range()
                elif value != ",":
                    module.ports.append(value)
                    if direction:
                        module.directions[value] = direction
                        if width:
                            module.ranges[value] = width
            self.take(")")
        self.take(";")
        while self.peek()[1] != "endmodule":
            self.item(module)
        self.take("endmodule")
        return module

    def item(self, module):
        keyword = self.peek()[1]
        if keyword in DECLARATIONS:
            self.take()
            width = None
            if self.peek()[1] in ("signed", "wire", "reg", "logic"):
                self.take()
            if self.peek()[1] == "[":
                width = self.range()
            while True:
                name = self.take()
                if keyword in ("input", "output", "inout"):
                    module.directions[name] = keyword
                if width:
                    module.ranges[name] = width
                if self.peek()[1] == "=":
                    raise NetlistError(f"{self.path}: declaration with a value in {module.name}")
                if self.take() == ";":
                    break
        elif keyword == "assign":
            self.take()
            while True:
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                module.assigns.append((left, right))
                if self.take() == ";":
                    break
        elif keyword in SKIPPED:
            self.skip_statement()
        elif self.peek()[0] == "name":
            self.instance(module)
        else:
            raise NetlistError(f"{self.path}: unexpected {keyword!r} in {module.name}")

    def instance(self, module):
        cell_type = self.take()
        if self.peek()[1] == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                value = self.take()
                depth += {"(": 1, ")": -1}.get(value, 0)
        name = self.take()
        if self.peek()[1] == "[":
            raise NetlistError(f"{self.path}: instance array {name} in {module.name}")
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            if self.peek()[1] == ",":
                self.take()
                continue
            if self.peek()[1] != ".":
                raise NetlistError(f"{self.path}: {name} in {module.name} is connected by position")
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            connections[pin] = bits
        self.take(")")
        self.take(";")
        module.instances.append(Instance(cell_type, name, connections))

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take())
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        name = self.take()
        if self.peek()[1] != "[":
            return module.bits(name)
        self.take("[")
        first = int(self.take())
        if self.peek()[1] == ":":
            self.take()
            second = int(self.take())
            self.take("]")
            step = -1 if first >= second else 1
            return [f"{name}[{index}]" for index in range(first, second + step, step)]
        self.take("]")
        return [f"{name}[{first}]"]


def read_netlists(paths):
    modules = {}
    for path in paths:
        path = Path(path)
        if not path.is_file():
            raise NetlistError(f"missing netlist {path}")
        for name, module in Parser(path.read_text(), str(path)).modules().items():
            if name in modules:
                raise NetlistError(f"module {name} is defined twice")
            modules[name] = module
    for module in modules.values():
        module.resolve(modules)
    return modules
