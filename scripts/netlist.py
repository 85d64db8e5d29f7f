import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBdDhHoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},.;:=#]")
CONSTANT = re.compile(r"\d*'[sS]?[bBdDhHoO]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.port_order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        """Bit names of a whole port or wire, most significant first."""
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]


def constant_bits(token):
    width, value = token.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "b":
        binary = digits
    elif base == "h":
        binary = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4 for digit in digits)
    else:
        binary = format(int(digits), "b")
    size = int(width) if width else len(binary)
    binary = binary.rjust(size, "0")[-size:]
    return [f"1'b{bit.lower()}" for bit in binary]


class Parser:
    def __init__(self, items):
        self.items = items
        self.at = 0

    def peek(self):
        return self.items[self.at] if self.at < len(self.items) else None

    def take(self, expected=None):
        token = self.items[self.at]
        if expected is not None and token != expected:
            raise ValueError(f"netlist: expected '{expected}', found '{token}'")
        self.at += 1
        return token

    def skip_to(self, token):
        while self.take() != token:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """Bits of a connection: a name, a bit or part select, a constant or a concatenation."""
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
        self.take()
        if CONSTANT.match(token):
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{token}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)


def read(path, top=None):
    parser = Parser(tokens(open(path).read()))
    modules = {}
    while parser.peek() is not None:
        if parser.take() != "module":
            continue
        module = Module(parser.take())
        if parser.peek() == "(":
            parser.take("(")
            while parser.peek() != ")":
                token = parser.take()
                if token != ",":
                    module.port_order.append(token)
            parser.take(")")
        parser.take(";")
        while parser.peek() != "endmodule":
            keyword = parser.take()
            if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1"):
                span = parser.range() if parser.peek() == "[" else None
                while True:
                    name = parser.take()
                    if span is not None:
                        module.ranges[name] = span
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                    if parser.take() == ";":
                        break
            elif keyword == "assign":
                left = parser.expression(module)
                parser.take("=")
                right = parser.expression(module)
                parser.take(";")
                module.assigns.append((left, right))
            elif keyword == "(" or keyword == ";":
                continue
            else:
                cell = keyword
                if parser.peek() == "#":
                    parser.skip_to(")")
                name = parser.take()
                parser.take("(")
                pins = {}
                while parser.peek() != ")":
                    if parser.peek() == ",":
                        parser.take(",")
                        continue
                    parser.take(".")
                    pin = parser.take()
                    parser.take("(")
                    pins[pin] = parser.expression(module)
                    parser.take(")")
                parser.take(")")
                parser.take(";")
                module.instances.append((cell, name, pins))
        parser.take("endmodule")
        modules[module.name] = module
    if top is None:
        return modules
    if top not in modules:
        raise ValueError(f"netlist: {path} has no module {top}")
    return modules[top]


class Connectivity:
    """Drivers and loads of every bit, with assign aliases merged."""

    def __init__(self, module, outputs):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            for target, source in zip(left, right):
                self.alias[target] = source
        self.loads = defaultdict(list)
        self.driver = {}
        self.cells = {}
        for cell, name, pins in module.instances:
            self.cells[name] = (cell, pins)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    bit = self.net(bit)
                    if pin in outputs:
                        self.driver[bit] = (name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))

    def net(self, bit):
        seen = set()
        while bit in self.alias and bit not in seen:
            seen.add(bit)
            bit = self.alias[bit]
        return bit
