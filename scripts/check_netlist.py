# ----------------------------------------------------------------
# check_netlist.py  Gate-level netlist reader for the scan check
# ----------------------------------------------------------------

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[(){}\[\]:;,.=]|\S")
DECLARATION = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);")


class NetlistError(Exception):
    pass


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.instances = []
        self.assigns = {}


def strip_comments(text):
    # One pass, so that a line comment of asterisks opens no block comment
    return re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)


def bits_of(name, high, low):
    step = -1 if high >= low else 1
    return [f"{name}[{bit}]" for bit in range(high, low + step, step)]


def port_directions(text):
    """Port directions, bit by bit, of every module of a Verilog file."""
    found = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", strip_comments(text), re.S):
        directions = {}
        for declaration in DECLARATION.finditer(match.group(2)):
            kind, width, high, low, names = declaration.groups()
            for name in (part.strip() for part in names.split(",")):
                if width:
                    for bit in bits_of(name, int(high), int(low)):
                        directions[bit] = kind
                else:
                    directions[name] = kind
        found[match.group(1)] = directions
    return found


class Tokens:
    def __init__(self, text):
        self.items = TOKEN.findall(strip_comments(text))
        self.at = 0

    def peek(self, ahead=0):
        at = self.at + ahead
        return self.items[at] if at < len(self.items) else None

    def take(self, expected=None):
        item = self.peek()
        if item is None or (expected is not None and item != expected):
            raise NetlistError(f"expected {expected or 'more text'}, found {item!r} at token {self.at}")
        self.at += 1
        return item

    def skip_to(self, item):
        while self.take() != item:
            pass


def net_expression(tokens):
    """A net, a bit of a bus, a constant or a concatenation, as a list of bits."""
    if tokens.peek() == "{":
        tokens.take("{")
        bits = []
        while tokens.peek() != "}":
            bits.extend(net_expression(tokens))
            if tokens.peek() == ",":
                tokens.take(",")
        tokens.take("}")
        return bits
    if tokens.peek() == ")":
        return []
    name = tokens.take()
    if tokens.peek() != "[":
        return [name]
    tokens.take("[")
    high = tokens.take()
    if tokens.peek() == ":":
        tokens.take(":")
        low = tokens.take()
        tokens.take("]")
        return bits_of(name, int(high), int(low))
    tokens.take("]")
    return [f"{name}[{high}]"]


def parse_netlist(text):
    """Modules of a structural netlist: port directions, instances with
    their pins bit by bit, and plain assignments between nets."""
    tokens = Tokens(text)
    directions = port_directions(text)
    modules = {}
    while tokens.peek() is not None:
        if tokens.take() != "module":
            continue
        module = Module(tokens.take())
        module.directions = directions.get(module.name, {})
        tokens.skip_to(";")
        while tokens.peek() != "endmodule":
            item = tokens.take()
            if item == "assign":
                left = net_expression(tokens)
                tokens.take("=")
                right = net_expression(tokens)
                tokens.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assignment of {len(right)} bits to {len(left)}")
                module.assigns.update(zip(left, right))
            elif item in ("input", "output", "inout", "wire", "supply0", "supply1", "tri"):
                tokens.skip_to(";")
            elif tokens.peek(1) == "(":
                instance = Instance(item, tokens.take())
                tokens.take("(")
                while tokens.peek() != ")":
                    tokens.take(".")
                    pin = tokens.take()
                    tokens.take("(")
                    bits = net_expression(tokens)
                    tokens.take(")")
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for offset, bit in enumerate(reversed(bits)):
                            instance.pins[f"{pin}[{offset}]"] = bit
                    if tokens.peek() == ",":
                        tokens.take(",")
                tokens.take(")")
                tokens.take(";")
                module.instances.append(instance)
            else:
                raise NetlistError(f"{module.name}: unparsed statement at {item!r}")
        tokens.take("endmodule")
        modules[module.name] = module
    return modules


def read_netlists(paths):
    modules = {}
    for path in paths:
        with open(path) as source:
            modules.update(parse_netlist(source.read()))
    return modules


def read_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as source:
            directions.update(port_directions(source.read()))
    return directions
