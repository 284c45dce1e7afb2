"""Reader of flat gate-level Verilog netlists"""

import re

TOKEN = re.compile(r"""
    \s+ | //[^\n]* | /\*.*?\*/ | `[^\n]*
    | (?P<escaped>\\\S+)
    | (?P<name>[A-Za-z_][\w$]*)
    | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    | (?P<symbol>[^\s])
    """, re.S | re.X)
SIZED = re.compile(r"(\d*)\s*'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)")
DIRECTIONS = ("input", "output", "inout")
DIGIT_BITS = {"b": 1, "o": 3, "h": 4}


class Unreadable(Exception):
    """A netlist that the reader cannot follow"""


class Instance:
    """One cell or macro, its connections as lists of bits, most significant first"""

    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}
        self.spans = {}


class Module:
    """Ports, nets, assignments and instances of one module"""

    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        """Bit names of a net or port, most significant first"""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def constant_bits(text):
    """Bits of a Verilog number, most significant first"""
    match = SIZED.fullmatch(text.replace(" ", ""))
    if not match:
        width, digits = 32, format(int(text), "032b")
    else:
        width = int(match.group(1) or 32)
        base = match.group(2).lower()
        value = match.group(3).replace("_", "").lower()
        if base == "d":
            digits = format(int(value), "b")
        else:
            size = DIGIT_BITS[base]
            digits = "".join(char * size if char in "xz?" else format(int(char, 16), f"0{size}b")
                             for char in value)
        digits = digits.replace("?", "z")
        fill = digits[0] if digits[0] in "xz" else "0"
        digits = (fill * width + digits)[-width:]
    return [f"1'b{digit}" for digit in digits]


class Parser:
    """Recursive reader over the token list of one file"""

    def __init__(self, text, path):
        self.path = path
        self.tokens = []
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind:
                self.tokens.append((kind, match.group(kind), match.start(), match.end()))
        self.position = 0

    def fail(self, message):
        where = self.tokens[min(self.position, len(self.tokens) - 1)][1] if self.tokens else ""
        raise Unreadable(f"{self.path}: {message} near '{where}'")

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index][1] if index < len(self.tokens) else None

    def take(self, expected=None):
        if self.position >= len(self.tokens):
            self.fail("unexpected end of file")
        token = self.tokens[self.position]
        if expected is not None and token[1] != expected:
            self.fail(f"expected '{expected}'")
        self.position += 1
        return token

    def skip_attribute(self):
        if self.peek() == "(" and self.peek(1) == "*":
            while not (self.peek() == "*" and self.peek(1) == ")"):
                self.take()
            self.take()
            self.take()

    def skip_balanced(self):
        depth = 0
        while True:
            token = self.take()[1]
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
                if depth == 0:
                    return

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        if self.peek() == ":":
            self.take()
            lsb = int(self.take()[1])
        else:
            lsb = msb
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of one expression, most significant first"""
        kind, text, _, _ = self.take()
        if text == "{":
            if self.tokens[self.position][0] == "number" and self.peek(1) == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take()
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "number":
            return constant_bits(text)
        if kind not in ("name", "escaped"):
            self.fail("expected a net")
        if self.peek() != "[":
            return module.bits(text)
        msb, lsb = self.range()
        step = -1 if msb >= lsb else 1
        return [f"{text}[{index}]" for index in range(msb, lsb + step, step)]

    def declaration(self, module, keyword):
        while self.peek() in ("wire", "reg", "logic", "signed"):
            self.take()
        width = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()[1]
            if width:
                module.ranges[name] = width
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
            if self.peek() == ",":
                self.take()
                continue
            self.take(";")
            return

    def instance(self, module):
        master = self.take()[1]
        if self.peek() == "#":
            self.take()
            self.skip_balanced()
        instance = Instance(master, self.take()[1])
        self.take("(")
        while self.peek() != ")":
            self.skip_attribute()
            if self.peek() != ".":
                self.fail(f"connection by position on {instance.name}")
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            if self.peek() == ")":
                bits = []
                span = None
            else:
                start = self.tokens[self.position][2]
                bits = self.expression(module)
                span = (start, self.tokens[self.position - 1][3])
            self.take(")")
            instance.pins[pin] = bits
            instance.spans[pin] = span
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances.append(instance)

    def module(self):
        self.take("module")
        module = Module(self.take()[1])
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()[1]
                if token != ",":
                    module.ports.append(token)
            self.take(")")
        self.take(";")
        while True:
            self.skip_attribute()
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in DIRECTIONS or token in ("wire", "reg", "logic", "supply0", "supply1", "tri"):
                self.take()
                self.declaration(module, token)
            elif token == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assignment of unequal widths")
                module.assigns.extend(zip(left, right))
            elif token is None:
                self.fail("no endmodule")
            else:
                self.instance(module)

    def modules(self):
        found = {}
        while self.position < len(self.tokens):
            self.skip_attribute()
            if self.peek() != "module":
                self.fail("expected a module")
            module = self.module()
            found[module.name] = module
        return found


def read(path):
    """Every module of a netlist file, by name"""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error}")
    return Parser(text, path).modules(), text


def cell_outputs(paths):
    """Output pins of every cell model in the given files"""
    outputs = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^module\s+(\S+)\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M):
            name, _, body = match.groups()
            pins = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                pins.update(part.strip() for part in declaration.split(",") if part.strip())
            outputs[name] = pins
    return outputs
