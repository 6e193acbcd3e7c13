# ============================================================
# verilog_netlist.py : reader for flat gate-level netlists
# ============================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<punct>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)

SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
DECLARATIONS = ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, start, end):
        self.master = master
        self.name = name
        self.start = start
        self.end = end
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.end = None

    def bits_of(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        bits = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                bits += self.bits_of(port)
        return bits


# ------------------------------------------------------------
# Tokens
# ------------------------------------------------------------

def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"line {line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            value = match.group(kind)
            if kind == "escaped":
                value = value[1:]
                if not SIMPLE_NAME.match(value):
                    value = "\\" + value
                kind = "name"
            tokens.append((kind, value, match.start()))
        position = match.end()
    tokens.append(("end", "", length))
    return tokens


def constant_bits(text):
    match = re.match(r"^(\d*)'[sS]?([bBoOdDhH])(.+)$", text)
    if not match:
        value = int(text)
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(32))]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:]
    else:
        per_digit = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += ("x" if digit == "x" else "z") * per_digit
            else:
                bits += bin(int(digit, 16 if base == "h" else 8 if base == "o" else 2))[2:].zfill(per_digit)
    bits = bits[-width:].rjust(width, bits[0] if bits and bits[0] in "xz" else "0")
    return [f"1'b{bit}" for bit in bits]


# ------------------------------------------------------------
# Parser
# ------------------------------------------------------------

class Parser:
    def __init__(self, text):
        self.tokens = tokenize(text)
        self.index = 0

    def peek(self, offset=0):
        return self.tokens[self.index + offset]

    def take(self, value=None):
        token = self.tokens[self.index]
        if value is not None and token[1] != value:
            raise NetlistError(f"offset {token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.expression_list(module, "}")
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression_list(module, "}")
            self.take("}")
            return bits
        if kind == "number":
            self.take()
            return constant_bits(value)
        if kind == "name":
            self.take()
            if self.peek()[1] == "[":
                self.take("[")
                high = int(self.take()[1])
                if self.peek()[1] == ":":
                    self.take(":")
                    low = int(self.take()[1])
                    self.take("]")
                    step = -1 if high >= low else 1
                    return [f"{value}[{index}]" for index in range(high, low + step, step)]
                self.take("]")
                return [f"{value}[{high}]"]
            return module.bits_of(value)
        if value == ")":
            return []
        raise NetlistError(f"offset {self.peek()[2]}: unexpected '{value}' in an expression")

    def expression_list(self, module, closing):
        bits = []
        while True:
            bits += self.expression(module)
            if self.peek()[1] == ",":
                self.take(",")
                continue
            if self.peek()[1] == closing:
                return bits
            raise NetlistError(f"offset {self.peek()[2]}: expected ',' or '{closing}'")

    def skip_statement(self):
        while self.peek()[1] != ";":
            if self.peek()[0] == "end":
                raise NetlistError("file ends inside a statement")
            self.take()
        self.take(";")

    def declaration(self, module, keyword):
        declared_range = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            self.take(":")
            lsb = int(self.take()[1])
            self.take("]")
            declared_range = (msb, lsb)
        while True:
            name = self.take()[1]
            if declared_range:
                module.ranges[name] = declared_range
            if keyword in ("input", "output", "inout"):
                module.directions[name] = keyword
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, module, master, start):
        if self.peek()[1] == "#":
            self.take("#")
            depth = 0
            while True:
                value = self.take()[1]
                if value == "(":
                    depth += 1
                elif value == ")":
                    depth -= 1
                    if depth == 0:
                        break
        name = self.take()[1]
        instance = Instance(master, name, start, None)
        self.take("(")
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                raise NetlistError(f"instance {name}: connections by order are not read")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            instance.pins[pin] = self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        end = self.take(";")[2] + 1
        instance.end = end
        module.instances.append(instance)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.take()
                if token[0] == "name" and token[1] not in DECLARATIONS:
                    module.ports.append(token[1])
            self.take(")")
        self.take(";")
        while True:
            kind, value, start = self.peek()
            if value == "endmodule":
                module.end = start
                self.take()
                return module
            if kind == "end":
                raise NetlistError(f"module {module.name} has no endmodule")
            if value in DECLARATIONS:
                self.take()
                self.declaration(module, value)
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            elif kind == "name":
                self.take()
                self.instance(module, value, start)
            else:
                raise NetlistError(f"offset {start}: unexpected '{value}'")

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.peek()[1] == "module":
                module = self.module()
                found[module.name] = module
            else:
                self.take()
        return found


def read_netlist(path):
    with open(path) as stream:
        text = stream.read()
    return Parser(text).modules(), text


# ------------------------------------------------------------
# Cell pins
# ------------------------------------------------------------

def read_model_directions(paths):
    """Pin directions of every module in Verilog model files (kit cells, macros)."""
    directions = {}
    header = re.compile(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule", re.DOTALL)
    declaration = re.compile(r"\b(input|output|inout)\b(?:\s+(?:wire|reg|logic))?\s*(\[[^\]]*\])?\s*([^;]*);")
    for path in paths:
        with open(path) as stream:
            text = re.sub(r"//[^\n]*", "", stream.read())
        for match in header.finditer(text):
            pins = {}
            ansi = declaration.findall(match.group(2).replace(",", ";") + ";")
            for direction, _, names in declaration.findall(match.group(3)) + ansi:
                for name in re.split(r"[\s,]+", names.strip()):
                    if re.match(r"^\w+$", name):
                        pins[name] = direction
            directions[match.group(1)] = pins
    return directions


# ------------------------------------------------------------
# Connectivity
# ------------------------------------------------------------

class Connectivity:
    """Drivers and loads of every net bit, with assigns joined."""

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.drivers = {}
        self.loads = {}
        self.unknown_pins = []
        for instance in module.instances:
            pins = directions.get(instance.master)
            if pins is None:
                raise NetlistError(f"no pin directions for {instance.master} ({instance.name})")
            for pin, bits in instance.pins.items():
                direction = pins.get(pin)
                if direction is None:
                    self.unknown_pins.append((instance.name, pin))
                    continue
                for position, bit in enumerate(bits):
                    net = self.find(bit)
                    item = (instance, pin, len(bits) - 1 - position)
                    if direction == "output":
                        self.drivers.setdefault(net, []).append(item)
                    else:
                        self.loads.setdefault(net, []).append(item)
        self.port_loads = {}
        for bit in module.port_bits("output"):
            self.port_loads.setdefault(self.find(bit), []).append(bit)
        self.port_drivers = {}
        for bit in module.port_bits("input"):
            self.port_drivers.setdefault(self.find(bit), []).append(bit)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            # constants stay the root, so a tied net reads as its value
            if first.startswith("1'b"):
                self.parent[second] = first
            else:
                self.parent[first] = second
