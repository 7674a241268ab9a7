"""Reader of the structural Verilog that the layout tool writes: ports, wires, assigns and instances."""
import re
from dataclasses import dataclass, field

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|//[^\n]*"
    r"|/\*.*?\*/"
    r"|\(\*.*?\*\)"
    r"|`[^\n]*"
    r"|\S",
    re.S,
)


class NetlistError(Exception):
    pass


@dataclass
class Instance:
    master: str
    name: str
    pins: dict  # pin name -> list of bit nets, most significant first
    start: int = 0  # character span of the statement in the source
    end: int = 0


@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)  # port -> input, output or inout
    ranges: dict = field(default_factory=dict)  # bus name -> (msb, lsb)
    assigns: list = field(default_factory=list)  # (lhs bits, rhs bits)
    instances: list = field(default_factory=list)

    def bits(self, name):
        """Bit nets of a declared name, most significant first."""
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, port):
        return self.bits(port)


class _Tokens:
    def __init__(self, text):
        self.items = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(text)
                      if not m.group(0).startswith(("//", "/*", "(*", "`"))]
        self.position = 0

    def peek(self):
        return self.items[self.position][0] if self.position < len(self.items) else None

    def next(self):
        if self.position >= len(self.items):
            raise NetlistError("unexpected end of file")
        token = self.items[self.position]
        self.position += 1
        return token[0]

    def span(self, index):
        return self.items[index][1], self.items[index][2]

    def expect(self, value):
        token = self.next()
        if token != value:
            raise NetlistError(f"expected '{value}', found '{token}' near token {self.position}")


def _name(token):
    # An escaped identifier ends at white space; the backslash stays, so that it never meets a bus bit
    return token


def _range(tokens):
    tokens.expect("[")
    msb = int(tokens.next())
    tokens.expect(":")
    lsb = int(tokens.next())
    tokens.expect("]")
    return msb, lsb


def _constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBhHdDoO])([0-9a-fA-FxXzZ_?]+)", token)
    width = int(match.group(1) or 32)
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        value = digits
    elif base == "h":
        value = "".join("xxxx" if d == "x" else "zzzz" if d in "z?" else f"{int(d, 16):04b}" for d in digits)
    elif base == "o":
        value = "".join("xxx" if d == "x" else "zzz" if d in "z?" else f"{int(d, 8):03b}" for d in digits)
    else:
        value = f"{int(digits):b}"
    value = value[-width:].rjust(width, "0")
    return [f"1'b{bit}" for bit in value]


def _expression(tokens, module):
    """Bits of a connection: a name, a bit or part select, a constant or a concatenation."""
    token = tokens.next()
    if token == "{":
        bits = []
        while True:
            bits += _expression(tokens, module)
            token = tokens.next()
            if token == "}":
                return bits
            if token != ",":
                raise NetlistError(f"bad concatenation near '{token}'")
    if "'" in token:
        return _constant_bits(token)
    name = _name(token)
    if tokens.peek() == "[":
        tokens.next()
        high = int(tokens.next())
        if tokens.peek() == ":":
            tokens.next()
            low = int(tokens.next())
            tokens.expect("]")
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        tokens.expect("]")
        return [f"{name}[{high}]"]
    return module.bits(name)


def parse(text):
    tokens = _Tokens(text)
    modules = {}
    while tokens.peek() is not None:
        token = tokens.next()
        if token != "module":
            raise NetlistError(f"expected 'module', found '{token}'")
        module = Module(_name(tokens.next()))
        if tokens.peek() == "(":
            tokens.next()
            while True:
                token = tokens.next()
                if token == ")":
                    break
                if token != ",":
                    module.ports.append(_name(token))
        tokens.expect(";")
        while True:
            first = tokens.position
            token = tokens.next()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                if tokens.peek() in ("wire", "logic", "reg"):
                    tokens.next()
                bus = _range(tokens) if tokens.peek() == "[" else None
                while True:
                    name = _name(tokens.next())
                    if bus:
                        module.ranges[name] = bus
                    if token in ("input", "output", "inout"):
                        module.directions[name] = token
                    separator = tokens.next()
                    if separator == ";":
                        break
            elif token == "assign":
                lhs = _expression(tokens, module)
                tokens.expect("=")
                rhs = _expression(tokens, module)
                tokens.expect(";")
                if len(lhs) != len(rhs):
                    raise NetlistError(f"assign of {len(rhs)} bits to {len(lhs)}")
                module.assigns.append((lhs, rhs))
            else:
                master = token
                if tokens.peek() == "#":
                    raise NetlistError(f"parameters on instance of {master} not supported")
                name = _name(tokens.next())
                tokens.expect("(")
                pins = {}
                while True:
                    token = tokens.next()
                    if token == ")":
                        break
                    if token == ",":
                        continue
                    if token != ".":
                        raise NetlistError(f"{name}: only named connections are read")
                    pin = tokens.next()
                    tokens.expect("(")
                    if tokens.peek() == ")":
                        tokens.next()
                        pins[pin] = []
                        continue
                    pins[pin] = _expression(tokens, module)
                    tokens.expect(")")
                tokens.expect(";")
                start = tokens.span(first)[0]
                end = tokens.span(tokens.position - 1)[1]
                module.instances.append(Instance(master, name, pins, start, end))
        modules[module.name] = module
    return modules


def read_netlist(path):
    with open(path) as handle:
        return parse(handle.read())


def cell_outputs(model_texts):
    """Output pins of every module in the given Verilog model texts."""
    outputs = {}
    for text in model_texts:
        for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
            names = set()
            for declaration in re.finditer(r"\boutput\b(?:\s+(?:reg|wire|logic))?(?:\s*\[[^\]]*\])?([^;]*);",
                                           match.group(2)):
                names.update(n.strip() for n in declaration.group(1).split(",") if n.strip())
            outputs[match.group(1)] = names
    return outputs
