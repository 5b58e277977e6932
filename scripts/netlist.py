"""Structural Verilog reader for the gate-level checks."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def constant_bits(token):
    """Bits of a sized constant, most significant first."""
    width, _, rest = token.partition("'")
    rest = rest.lstrip("sS")
    base, digits = rest[0].lower(), rest[1:].replace("_", "")
    if base == "b":
        bits = digits
    elif base == "h":
        bits = "".join(digit * 4 if digit in "xXzZ" else format(int(digit, 16), "04b") for digit in digits)
    elif base == "o":
        bits = "".join(digit * 3 if digit in "xXzZ" else format(int(digit, 8), "03b") for digit in digits)
    else:
        bits = format(int(digits), "b")
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit.lower() for bit in bits]


def is_constant(net):
    return net.startswith("1'b")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}

    def bit(self, pin, index=0):
        """Net on one bit of a pin, bit 0 the least significant."""
        bits = self.pins.get(pin)
        if not bits:
            return None
        return bits[len(bits) - 1 - index]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        """Bit names of a port, most significant first."""
        if port not in self.ranges:
            return [port]
        msb, lsb = self.ranges[port]
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Reader:
    def __init__(self, text):
        self.tokens = TOKEN.findall(COMMENT.sub(" ", text))
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}' but found '{token}' at token {self.position}")
        self.position += 1
        return token

    def until(self, stop):
        words = []
        while self.peek() != stop:
            words.append(self.take())
        self.take(stop)
        return words

    def bit_range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if token == ")":
            return []
        if "'" in token:
            return constant_bits(self.take())
        name = self.take()
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.ranges:
            return module.port_bits(name)
        return [name]

    def module(self):
        module = Module(self.take())
        self.take("(")
        module.ports = [word for word in self.until(")") if word != ","]
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in DIRECTIONS or word == "wire":
                span = self.bit_range() if self.peek() == "[" else None
                names = [name for name in self.until(";") if name != ","]
                for name in names:
                    if span:
                        module.ranges[name] = span
                    if word != "wire":
                        module.direction[name] = word
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
                module.assigns += list(zip(left, right))
            else:
                instance = Instance(word, self.take())
                self.take("(")
                while self.peek() != ")":
                    self.take(".")
                    pin = self.take()
                    self.take("(")
                    instance.pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)


def read_netlist(path):
    """Modules of a structural netlist, by name."""
    with open(path) as handle:
        reader = Reader(handle.read())
    modules = {}
    while reader.peek() is not None:
        word = reader.take()
        if word == "module":
            module = reader.module()
            modules[module.name] = module
    return modules


def read_directions(paths):
    """Pin directions of every module in behavioral or cell model files."""
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[[^\]]*\]\s*)?"
                             r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
    for path in paths:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = directions.setdefault(match.group(1), {})
            for found in declaration.finditer(match.group(2)):
                for name in re.split(r"\s*,\s*", found.group(2)):
                    pins[name] = found.group(1)
    return directions
