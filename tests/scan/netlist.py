# ============================================================================
# netlist.py : reader for the flow's structural Verilog netlists
# ============================================================================

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[bBhHdD][0-9a-fA-FxXzZ_]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=])
""", re.VERBOSE | re.DOTALL)

DIRECTIONS = ("input", "output", "inout")


class NetlistError(Exception):
    pass


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        value = match.group()
        if kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.parent = {}

    # ------------------------------------------------------------------------
    # Nets, joined through assign statements
    # ------------------------------------------------------------------------
    def root(self, net):
        while self.parent.get(net, net) != net:
            grand = self.parent.get(self.parent[net], self.parent[net])
            self.parent[net] = grand
            net = grand
        return net

    def join(self, first, second):
        first = self.root(first)
        second = self.root(second)
        if first != second:
            if first.startswith("const:"):
                first, second = second, first
            self.parent[first] = second

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.index = 0

    def fail(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self):
        if self.index >= len(self.tokens):
            return (None, None, 0)
        return self.tokens[self.index]

    def take(self, value=None):
        token = self.peek()
        if token[0] is None:
            self.fail("unexpected end of file")
        if value is not None and token[1] != value:
            self.fail(f"expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def identifier(self):
        kind, value, _ = self.take()
        if kind == "escaped":
            return "\\" + value[1:]
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, _ = self.take()
        if kind != "number":
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def bus_range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.integer()
        self.take(":")
        lsb = self.integer()
        self.take("]")
        return (msb, lsb)

    # ------------------------------------------------------------------------
    # Expressions: net, bit, bus, constant or concatenation, MSB first
    # ------------------------------------------------------------------------
    def expression(self, module):
        kind, value, _ = self.peek()
        if value == "{":
            self.take("{")
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            width_text, digits = value.split("'")
            base = {"b": 2, "h": 16, "d": 10}[digits[0].lower()]
            digits = digits[1:].replace("_", "")
            if re.search("[xXzZ]", digits):
                self.fail(f"unknown constant {value}")
            number = int(digits, base)
            width = int(width_text) if width_text else 32
            return [f"const:{(number >> i) & 1}" for i in range(width - 1, -1, -1)]
        name = self.identifier()
        if self.peek()[1] == "[":
            self.take("[")
            bit = self.integer()
            if self.peek()[1] == ":":
                self.fail("part selects are not read")
            self.take("]")
            return [f"{name}[{bit}]"]
        return module.bits(name)

    # ------------------------------------------------------------------------
    # Statements
    # ------------------------------------------------------------------------
    def modules(self):
        result = {}
        while self.peek()[0] is not None:
            if self.peek()[1] != "module":
                self.fail(f"unexpected '{self.peek()[1]}' outside a module")
            module = self.module()
            result[module.name] = module
        return result

    def module(self):
        self.take("module")
        module = Module(self.identifier())
        self.take("(")
        while self.peek()[1] != ")":
            module.ports.append(self.identifier())
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

        while True:
            kind, value, _ = self.peek()
            if value == "endmodule":
                self.take()
                return module
            if value in DIRECTIONS or value == "wire":
                self.take()
                width = self.bus_range()
                names = [self.identifier()]
                while self.peek()[1] == ",":
                    self.take(",")
                    names.append(self.identifier())
                self.take(";")
                for name in names:
                    if width is not None:
                        module.widths[name] = width
                    if value in DIRECTIONS:
                        module.directions[name] = value
            elif value == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of unequal widths")
                for target, source in zip(left, right):
                    module.join(target, source)
            elif kind in ("name", "escaped"):
                cell = self.identifier()
                instance = Instance(cell, self.identifier())
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.identifier()
                    self.take("(")
                    bits = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    instance.pins[pin] = bits
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append(instance)
            else:
                self.fail(f"statement not read: '{value}'")


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = Parser(tokenize(text, path), path).modules()
        for name in found:
            if name in modules:
                raise NetlistError(f"{path}: module {name} defined twice")
        modules.update(found)
    return modules


# ----------------------------------------------------------------------------
# Pin directions of library cells, from their simulation models
# ----------------------------------------------------------------------------
DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]*);", re.M)
MODULE_HEAD = re.compile(r"^\s*module\s+(\w+)", re.M)


def read_cell_pins(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        heads = list(MODULE_HEAD.finditer(text))
        for number, head in enumerate(heads):
            end = heads[number + 1].start() if number + 1 < len(heads) else len(text)
            pins = {}
            for declaration in DECLARATION.finditer(text, head.end(), end):
                width = None
                if declaration.group(2):
                    width = (int(declaration.group(3)), int(declaration.group(4)))
                for name in declaration.group(5).split(","):
                    name = name.strip()
                    if name:
                        pins[name] = (declaration.group(1), width)
            cells.setdefault(head.group(1), pins)
    return cells
