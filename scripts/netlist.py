# ============================================================================
# netlist.py    Structural Verilog reader for the checks
# ============================================================================

import os
import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def width(self, name):
        if name not in self.ranges:
            return 1
        high, low = self.ranges[name]
        return abs(high - low) + 1

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------

def tokens(text):
    for token in TOKEN.findall(COMMENT.sub(" ", text)):
        yield token[1:] if token.startswith("\\") else token


class Reader:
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
            raise NetlistError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token

    def until(self, stop):
        found = []
        while self.peek() != stop:
            found.append(self.take())
        self.take(stop)
        return found


# ----------------------------------------------------------------------------
# Expressions as lists of bit nets, most significant first
# ----------------------------------------------------------------------------

def constant_bits(token):
    size, value = token.split("'")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    if re.search(r"[xXzZ]", digits):
        raise NetlistError(f"unknown constant {token}")
    number = int(digits, base)
    return [f"1'b{(number >> index) & 1}" for index in range(int(size) - 1, -1, -1)]


def expression(reader, module):
    token = reader.take()
    if token == "{":
        bits = []
        while True:
            bits += expression(reader, module)
            if reader.take() == "}":
                return bits
    if "'" in token:
        return constant_bits(token)
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]
        reader.take("]")
        return [f"{token}[{high}]"]
    return module.bits(token)


# ----------------------------------------------------------------------------
# Modules
# ----------------------------------------------------------------------------

def declaration(reader, module, kind):
    span = None
    if reader.peek() == "[":
        reader.take("[")
        high = int(reader.take())
        reader.take(":")
        low = int(reader.take())
        reader.take("]")
        span = (high, low)
    while True:
        name = reader.take()
        if span is not None:
            module.ranges[name] = span
        if kind != "wire":
            module.directions[name] = kind
        if reader.take() == ";":
            return


def instance(reader, module, master):
    name = reader.take()
    reader.take("(")
    pins = {}
    while reader.peek() != ")":
        reader.take(".")
        pin = reader.take()
        reader.take("(")
        pins[pin] = [] if reader.peek() == ")" else expression(reader, module)
        reader.take(")")
        if reader.peek() == ",":
            reader.take(",")
    reader.take(")")
    reader.take(";")
    module.instances.append(Instance(master, name, pins))


def read_module(reader):
    module = Module(reader.take())
    if reader.peek() == "(":
        reader.take("(")
        module.ports = [token for token in reader.until(")") if token != ","]
    reader.take(";")
    while True:
        token = reader.take()
        if token == "endmodule":
            return module
        if token in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            declaration(reader, module, token)
        elif token == "assign":
            left = expression(reader, module)
            reader.take("=")
            right = expression(reader, module)
            reader.take(";")
            if len(left) != len(right):
                raise NetlistError(f"{reader.path}: assign of {len(right)} bits to {len(left)}")
            module.assigns += list(zip(left, right))
        elif re.fullmatch(r"[A-Za-z_][\w$]*", token):
            instance(reader, module, token)
        else:
            raise NetlistError(f"{reader.path}: cannot read '{token}' in module {module.name}")


def read(path):
    """Every module of a structural netlist, by name."""
    with open(path) as stream:
        reader = Reader(stream.read(), path)
    modules = {}
    while reader.peek() is not None:
        token = reader.take()
        if token != "module":
            raise NetlistError(f"{path}: expected a module, found '{token}'")
        module = read_module(reader)
        modules[module.name] = module
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Nets:
    """Loads of each net, with assigns joined into one net."""

    def __init__(self, module):
        self.parent = {}
        for left, right in module.assigns:
            self.parent[self.find(left)] = self.find(right)
        self.pins = {}
        for inst in module.instances:
            for pin, bits in inst.pins.items():
                for index, bit in enumerate(bits):
                    self.pins.setdefault(self.find(bit), []).append((inst, pin, len(bits) - 1 - index))

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def on(self, net):
        return self.pins.get(self.find(net), [])


def pin_net(inst, pin, bit=0):
    bits = inst.pins.get(pin)
    if not bits:
        return None
    return bits[len(bits) - 1 - bit]


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

FLAVOURS = re.compile(r"_ASAP7_75t_(L|SL|R)\b")


def one_flavour(source, target):
    """Netlist copy with every flavour's cells named as the kit's RVT models."""
    with open(source) as stream:
        text = stream.read()
    with open(target, "w") as stream:
        stream.write(FLAVOURS.sub("_ASAP7_75t_R", text))


def cell_models(folder):
    """The kit's RVT cell models, and its empty models of physical cells."""
    names = sorted(name for name in os.listdir(folder) if name.endswith(".v") and "_RVT_" in name)
    if not names:
        raise NetlistError(f"no cell models in {folder}")
    return [os.path.join(folder, name) for name in names + ["empty.v"]]
