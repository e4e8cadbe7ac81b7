"""Reader for the structural Verilog that the layout tool writes."""

import re
from dataclasses import dataclass, field

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|[(){}\[\]:;,.=#]"
)
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict  # pin -> list of net bits, most significant first


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, port):
        return self.bits(port)


def tokens(text):
    text = COMMENT.sub(" ", text)
    position = 0
    found = []
    for match in TOKEN.finditer(text):
        gap = text[position:match.start()]
        if gap.strip():
            raise NetlistError(f"unexpected text {gap.strip()[:40]!r}")
        word = match.group(0)
        if word.startswith("\\"):
            word = word[1:]
        found.append(word)
        position = match.end()
    if text[position:].strip():
        raise NetlistError(f"unexpected text {text[position:].strip()[:40]!r}")
    return found


class Parser:
    def __init__(self, words):
        self.words = words
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        return self.words[position] if position < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None:
            raise NetlistError("unexpected end of file")
        if expected is not None and word != expected:
            raise NetlistError(f"expected {expected!r}, found {word!r}")
        self.index += 1
        return word

    def modules(self):
        found = {}
        while self.peek() is not None:
            word = self.take()
            if word == "module":
                module = self.module()
                found[module.name] = module
            elif word.startswith("`") or word == "timescale":
                continue
            else:
                raise NetlistError(f"expected module, found {word!r}")
        return found

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                word = self.take()
                if word != ",":
                    module.ports.append(word)
            self.take(")")
        self.take(";")

        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if span is not None:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal widths in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                module.instances.append(self.instance(module, word))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError(f"parameterized instance of {cell} in {module.name}")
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
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
        self.take(")")
        self.take(";")
        return Instance(cell, name, pins)

    def expression(self, module):
        word = self.peek()
        if word == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        self.take()
        if "'" in word:
            size, value = word.split("'")
            base = value[0].lower()
            digits = value[1:].replace("_", "")
            width = int(size) if size else 32
            if base == "b":
                text = digits.rjust(width, "0")[-width:]
                return [f"1'b{digit}" for digit in text]
            number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            return [f"1'b{(number >> shift) & 1}" for shift in range(width - 1, -1, -1)]
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{word}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{word}[{high}]"]
        return module.bits(word)


def read(paths):
    """All modules of the given netlists, by name."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        found = Parser(tokens(text)).modules()
        for name, module in found.items():
            # A block may stand as an empty module in its parent's netlist.
            if name in modules:
                if module.instances and modules[name].instances:
                    raise NetlistError(f"module {name} defined twice")
                if not module.instances:
                    continue
            modules[name] = module
    return modules
