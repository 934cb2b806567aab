# Structural Verilog reader

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
DIRECTIONS = ("input", "output", "inout")
DECLARATIONS = DIRECTIONS + ("wire", "reg", "logic", "tri", "supply0", "supply1", "wand", "wor")
SKIPPED = ("signed", "unsigned", "wire", "reg", "logic", "tri")


class NetlistError(Exception):
    pass


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.range = {}
        self.instances = []
        self.assigns = []

    def width(self, name):
        msb, lsb = self.range.get(name, (None, None))
        return 1 if msb is None else abs(msb - lsb) + 1

    def bits(self, name):
        """Bits of a net or port, most significant first"""
        msb, lsb = self.range.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def constant_bits(token):
    size, _, value = token.partition("'")
    value = value.lstrip("sS")
    base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "").lower()
    width = int(size) if size else 32
    if any(ch in "xz?" for ch in digits):
        if base == 10:
            return ["x"] * width
        per_digit = {2: 1, 8: 3, 16: 4}[base]
        bits = []
        for ch in digits:
            if ch in "xz?":
                bits.extend(["x"] * per_digit)
            else:
                bits.extend(format(int(ch, base), f"0{per_digit}b"))
        bits = ["x"] * max(0, width - len(bits)) + bits
        return bits[-width:]
    number = int(digits, base)
    return list(format(number & ((1 << width) - 1), f"0{width}b"))


class Reader:
    def __init__(self, text, source):
        text = ATTRIBUTE.sub(" ", COMMENT.sub(" ", text))
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def next(self):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise NetlistError(f"{self.source}: expected '{wanted}', found '{token}' at token {self.position}")

    def skip_balanced(self, opening, closing):
        depth = 0
        while True:
            token = self.next()
            if token == opening:
                depth += 1
            elif token == closing:
                depth -= 1
                if depth == 0:
                    return

    def number(self):
        sign = 1
        token = self.next()
        if token == "-":
            sign = -1
            token = self.next()
        if not token.isdigit():
            raise NetlistError(f"{self.source}: expected a number, found '{token}'")
        return sign * int(token)

    def range_spec(self):
        self.expect("[")
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    def expression(self, module):
        """Bits of an expression, most significant first"""
        token = self.next()
        if token == "{":
            bits = []
            while True:
                if self.peek() == "}":
                    self.next()
                    return bits
                # replication {N{...}}
                if self.peek().isdigit() and self.peek(1) == "{":
                    count = int(self.next())
                    self.expect("{")
                    inner = []
                    while self.peek() != "}":
                        inner.extend(self.expression(module))
                        if self.peek() == ",":
                            self.next()
                    self.next()
                    bits.extend(inner * count)
                else:
                    bits.extend(self.expression(module))
                if self.peek() == ",":
                    self.next()
        if "'" in token:
            return constant_bits(token)
        if token.isdigit():
            return list(format(int(token), "032b"))
        if self.peek() == "[":
            self.next()
            first = self.number()
            if self.peek() == ":":
                self.next()
                second = self.number()
                self.expect("]")
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            self.expect("]")
            return [f"{token}[{first}]"]
        return module.bits(token)

    def declaration(self, module, keyword):
        direction = keyword if keyword in DIRECTIONS else None
        bus = None
        while True:
            token = self.peek()
            if token in SKIPPED:
                self.next()
            elif token == "[":
                bus = self.range_spec()
            else:
                break
        while True:
            name = self.next()
            if bus is not None:
                module.range[name] = bus
            if direction:
                module.direction[name] = direction
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek() == "=":
                # net declaration assignment
                self.next()
                rhs = self.expression(module)
                module.assigns.append((module.bits(name), rhs))
            token = self.peek()
            if token == ",":
                self.next()
                if self.peek() in DECLARATIONS:
                    return
                continue
            if token in (";", ")"):
                if token == ";":
                    self.next()
                return
            raise NetlistError(f"{self.source}: unexpected '{token}' in a declaration of {module.name}")

    def module(self):
        module = Module(self.next())
        if self.peek() == "#":
            self.next()
            self.skip_balanced("(", ")")
        header_ports = []
        if self.peek() == "(":
            self.next()
            while self.peek() != ")":
                token = self.peek()
                if token in DECLARATIONS:
                    self.next()
                    self.declaration(module, token)
                elif token == ",":
                    self.next()
                else:
                    header_ports.append(self.next())
            self.next()
        self.expect(";")
        for name in header_ports:
            if name not in module.ports:
                module.ports.append(name)

        # Body
        while True:
            token = self.next()
            if token == "endmodule":
                return module
            if token in DECLARATIONS:
                self.declaration(module, token)
            elif token == "assign":
                lhs = self.expression(module)
                self.expect("=")
                rhs = self.expression(module)
                self.expect(";")
                module.assigns.append((lhs, rhs))
            elif token in ("specify", "function", "task", "initial", "always", "generate", "primitive", "table"):
                raise NetlistError(f"{self.source}: module {module.name} is not a structural netlist ('{token}')")
            else:
                module.instances.append(self.instance(module, token))

    def instance(self, module, cell):
        if self.peek() == "#":
            self.next()
            self.skip_balanced("(", ")")
        name = self.next()
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            token = self.next()
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"{self.source}: instance {name} of {cell} connects pins by position")
            pin = self.next()
            self.expect("(")
            if self.peek() == ")":
                bits = []
            else:
                bits = self.expression(module)
            self.expect(")")
            pins[pin] = bits
        self.next()
        self.expect(";")
        return Instance(cell, name, pins)


def read_netlist(path):
    """Modules of a structural netlist, by name"""
    with open(path) as handle:
        reader = Reader(handle.read(), path)
    modules = {}
    while reader.peek() is not None:
        token = reader.next()
        if token == "module":
            module = reader.module()
            modules[module.name] = module
        elif token.startswith("`"):
            continue
    if not modules:
        raise NetlistError(f"{path}: no module")
    return modules


LIBRARY_UNIT = re.compile(r"^\s*(?:module|primitive)\s+(\w+)(.*?)^\s*end(?:module|primitive)\b", re.S | re.M)


def read_pin_directions(path):
    """Pin directions of every module in a library or model file, by module name"""
    with open(path) as handle:
        text = COMMENT.sub(" ", handle.read())
    directions = {}
    for match in LIBRARY_UNIT.finditer(text):
        pins = {}
        tokens = TOKEN.findall(match.group(2))
        current = None
        depth = 0
        for token in tokens:
            if token in DIRECTIONS:
                current = token
            elif token in (";",):
                current = None
            elif token == "[":
                depth += 1
            elif token == "]":
                depth -= 1
            elif current and depth == 0 and re.match(r"[A-Za-z_\\]", token) and token not in SKIPPED:
                pins[token] = current
        directions[match.group(1)] = pins
    return directions
