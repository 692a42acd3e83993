# ============================================================================
# netlist.py : reader for flat gate-level Verilog netlists
# ============================================================================

import os
import re


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Tokens
# ----------------------------------------------------------------------------
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise NetlistError("unexpected character %r" % match.group())
        value = match.group()
        if kind == "escaped":
            value = value[1:]
        yield kind, value


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
# A net is named by its bit, "bus[3]" for a bit of a declared vector, and
# the names that an assign joins share one net.
class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = []
        self.alias = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def port_bits(self, direction=None):
        found = []
        for port in self.ports:
            if direction is None or self.direction[port] == direction:
                found.extend(self.bits(port))
        return found

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def join(self, first, second):
        first = self.net(first)
        second = self.net(second)
        if first != second:
            self.alias[second] = first


class Parser:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError("%s: unexpected end of file" % self.path)
        kind, value = self.items[self.position]
        if expected is not None and value != expected:
            raise NetlistError("%s: expected %r, found %r" % (self.path, expected, value))
        self.position += 1
        return value

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.peek() != "module":
                raise NetlistError("%s: expected module, found %r" % (self.path, self.peek()))
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        self.take("module")
        module = Module(self.take())
        self.take("(")
        while self.peek() != ")":
            module.ports.append(self.take())
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        while self.peek() != "endmodule":
            word = self.take()
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module, word)
            elif word == "assign":
                self.assign(module)
            else:
                self.instance(module, word)
        self.take("endmodule")
        for port in module.ports:
            if port not in module.direction:
                raise NetlistError("%s: port %s of %s has no direction" % (self.path, port, module.name))
        for left, right in module.assigns:
            if not right.startswith("'"):
                module.join(right, left)
        return module

    def range(self):
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def declaration(self, module, word):
        span = self.range() if self.peek() == "[" else None
        while True:
            name = self.take()
            if span is not None:
                module.ranges[name] = span
            if word != "wire":
                module.direction[name] = word
            if self.peek() == ",":
                self.take(",")
                continue
            break
        self.take(";")

    # An expression is a bit, a whole vector, a part select, a constant or a
    # concatenation of these, given as a list of bits, most significant first.
    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while self.peek() != "}":
                bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.take(",")
            self.take("}")
            return bits
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return ["%s[%d]" % (value, index) for index in range(high, low + step, step)]
            self.take("]")
            return ["%s[%d]" % (value, high)]
        return module.bits(value)

    def assign(self, module):
        left = self.expression(module)
        self.take("=")
        right = self.expression(module)
        self.take(";")
        if len(left) != len(right):
            raise NetlistError("%s: assign of %d bits to %d bits" % (self.path, len(right), len(left)))
        module.assigns.extend(zip(left, right))

    def instance(self, module, cell):
        if self.peek() == "#":
            raise NetlistError("%s: parameters on instance of %s are not read" % (self.path, cell))
        instance = Instance(cell, self.take())
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            instance.pins[pin] = bits
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        if instance.name in module.instances:
            raise NetlistError("%s: instance %s appears twice" % (self.path, instance.name))
        module.instances[instance.name] = instance


def constant_bits(text):
    if "'" not in text:
        return ["'" + bit for bit in format(int(text), "032b")]
    width, body = text.split("'")
    body = body.lstrip("sS")
    base = body[0].lower()
    digits = body[1:].replace("_", "").lower()
    size = {"b": 1, "o": 3, "h": 4}.get(base)
    if size is None:
        bits = format(int(digits), "b")
    else:
        bits = "".join(digit * size if digit in "xz?" else format(int(digit, 16), "0%db" % size)
                       for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return ["'" + bit for bit in bits]


def read(path):
    if not os.path.isfile(path):
        raise NetlistError("%s: no such netlist" % path)
    with open(path) as handle:
        text = handle.read()
    return Parser(text, path).modules()


def read_module(path, name):
    modules = read(path)
    if name not in modules:
        raise NetlistError("%s: no module %s" % (path, name))
    return modules[name]


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------
# A library maps each cell name to its pins: the direction of every pin bit,
# and the bits of each bus pin, most significant first.
class Pins:
    def __init__(self):
        self.direction = {}
        self.buses = {}

    def add(self, name, direction, span=None):
        if span is None:
            self.direction[name] = direction
            return
        high, low = span
        step = -1 if high >= low else 1
        bits = ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        self.buses[name] = bits
        for bit in bits:
            self.direction[bit] = direction

    def bits(self, pin, width):
        if pin in self.buses:
            bits = self.buses[pin]
        else:
            bits = [pin]
        if len(bits) != width:
            raise NetlistError("pin %s has %d bits, the connection %d" % (pin, len(bits), width))
        return bits


def module_pins(module):
    pins = Pins()
    for port in module.ports:
        pins.add(port, module.direction[port], module.ranges.get(port))
    return pins


class Connectivity:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        self.nets = {}
        missing = set()
        for bit in module.port_bits():
            self.ports.setdefault(module.net(bit), []).append(bit)
        for instance in module.instances.values():
            pins = library.get(instance.cell)
            if pins is None:
                missing.add(instance.cell)
                continue
            nets = {}
            for pin, bits in instance.pins.items():
                if not bits:
                    continue
                for name, bit in zip(pins.bits(pin, len(bits)), bits):
                    if name not in pins.direction:
                        raise NetlistError("%s %s has no pin %s" % (instance.cell, instance.name, name))
                    if bit.startswith("'"):
                        continue
                    net = module.net(bit)
                    nets[name] = net
                    if pins.direction[name] == "output":
                        self.drivers.setdefault(net, []).append((instance, name))
                    else:
                        self.loads.setdefault(net, []).append((instance, name))
            self.nets[instance.name] = nets
        if missing:
            raise NetlistError("no pins known for cells %s" % ", ".join(sorted(missing)))

    def pin_net(self, instance, name):
        return self.nets[instance.name].get(name)

    def port_names(self, net):
        return self.ports.get(net, [])
