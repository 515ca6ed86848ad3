"""Reader of the flat structural Verilog that the layout flow writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"}


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.aliases = []


def tokens(text):
    for match in TOKEN.finditer(text):
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        if token.startswith("\\"):
            token = token[1:]
        yield token


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' (token {self.position})")
        self.position += 1
        return token

    def skip_statement(self):
        while self.take() != ";":
            pass

    def number(self):
        return int(self.take())

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def expression(self, module):
        """Bits of an expression, most significant first."""
        token = self.peek()
        if token == ")":
            return []
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
            if any(c in "xXzZ" for c in digits):
                return [f"1'b{digits[-1].lower()}"] * int(width)
            number = int(digits, base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
        name = self.take()
        if self.peek() == "[":
            self.take()
            high = self.number()
            if self.peek() == ":":
                self.take()
                low = self.number()
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        if name in module.widths:
            high, low = module.widths[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]

    def declaration(self, module, kind):
        width = None
        while self.peek() in KEYWORDS:
            self.take()
        if self.peek() == "[":
            width = self.range()
        while True:
            name = self.take()
            if width is not None:
                module.widths[name] = width
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.path}: bad declaration of {name}")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.take()
            self.take("(")
            depth = 1
            while depth:
                token = self.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() == ",":
                self.take()
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.take()
            if token != "module":
                raise NetlistError(f"{self.path}: expected a module, found '{token}'")
            module = Module(self.take())
            if self.peek() == "(":
                self.take()
                while self.take() != ")":
                    pass
            self.take(";")
            while True:
                token = self.peek()
                if token == "endmodule":
                    self.take()
                    break
                if token in ("input", "output", "inout", "wire", "reg", "tri", "logic", "supply0", "supply1"):
                    self.take()
                    self.declaration(module, token)
                elif token == "assign":
                    self.take()
                    left = self.expression(module)
                    self.take("=")
                    right = self.expression(module)
                    self.take(";")
                    if len(left) != len(right):
                        raise NetlistError(f"{self.path}: assign of unequal widths in {module.name}")
                    module.aliases.extend(zip(left, right))
                else:
                    self.instance(module, self.take())
            for port in module.directions:
                module.ports.append(port)
            found[module.name] = module
        return found


def read(path):
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules()


def port_bits(module, name):
    if name in module.widths:
        high, low = module.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


MODEL_MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
MODEL_OUTPUT = re.compile(r"\boutput\b\s*(?:reg|wire|logic)?\s*(?:\[[^\]]*\])?\s*([A-Za-z_][\w\s,]*)")


def output_pins(paths):
    """Output pin names of each module in simulation models."""
    outputs = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [(match.start(), match.group(1)) for match in MODEL_MODULE.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            found = set()
            for match in MODEL_OUTPUT.finditer(body):
                for pin in match.group(1).split(","):
                    words = pin.split()
                    if not words or words[0] in KEYWORDS:
                        break
                    found.add(words[0])
            outputs[name] = found
    return outputs
