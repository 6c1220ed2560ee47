import gzip
import re

TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=\#])
""", re.S | re.X)

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "wand", "wor"}
DIRECTIONS = {"input", "output", "inout"}


class NetlistError(Exception):
    pass


class Instance:
    __slots__ = ("cell", "name", "pins")

    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}            # pin name -> list of bits, most significant first


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # in header order
        self.directions = {}      # port -> input, output or inout
        self.ranges = {}          # vector name -> (msb, lsb)
        self.instances = []
        self.assigns = []         # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [(name, index) for index in range(msb, lsb + step, step)]
        return [(name, None)]


def _open(path):
    if str(path).endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def tokenize(text, path):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise NetlistError(f"{path}:{line}: cannot read '{text[position:position + 30]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        elif kind == "number":
            value = value.replace(" ", "")
        tokens.append((kind, value, position))
    return tokens


def _constant_bits(text):
    if "'" not in text:
        value = int(text)
        return [("1'b" + bit, None) for bit in format(value, "032b")]
    size, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = rest[0].lower()
    digits = rest[1:].replace("_", "").lower()
    width = {"b": 1, "o": 3, "h": 4}.get(base)
    if width is None:
        bits = format(int(digits), "b")
    else:
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += (digit if digit != "?" else "z") * width
            else:
                bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{width}b")
    if size:
        size = int(size)
        fill = bits[0] if bits and bits[0] in "xz" else "0"
        bits = bits[-size:] if len(bits) >= size else fill * (size - len(bits)) + bits
    return [("1'b" + bit, None) for bit in bits]


class _Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def fail(self, message):
        position = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        raise NetlistError(f"{self.path}: {message} (near character {position})")

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset][1]
        return None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        value = self.tokens[self.index][1]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def number(self):
        kind, value, _ = self.tokens[self.index]
        if kind != "number":
            self.fail(f"expected a number, found '{value}'")
        self.index += 1
        return int(value)

    def range(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.peek(1) == "{":
                count = self.number()
                self.take("{")
                inner = self.expression(module)
                while self.peek() == ",":
                    self.take(",")
                    inner += self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = self.expression(module)
            while self.peek() == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        kind, value, _ = self.tokens[self.index]
        if kind == "number":
            self.index += 1
            return _constant_bits(value)
        if kind != "name":
            self.fail(f"expected a net, found '{value}'")
        self.index += 1
        if self.peek() == "[":
            self.take("[")
            first = self.number()
            if self.peek() == ":":
                self.take(":")
                second = self.number()
                self.take("]")
                step = -1 if first >= second else 1
                return [(value, index) for index in range(first, second + step, step)]
            self.take("]")
            return [(value, first)]
        return module.bits(value)

    def declaration(self, module, keyword):
        vector = None
        while self.peek() in ("wire", "reg", "signed"):
            self.take()
        if self.peek() == "[":
            vector = self.range()
        while True:
            name = self.take()
            if vector is not None:
                module.ranges[name] = vector
            if keyword in DIRECTIONS:
                module.directions[name] = keyword
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek() == "=":
                self.take("=")
                right = self.expression(module)
                module.assigns.append((module.bits(name), right))
            if self.peek() == ",":
                self.take(",")
                if self.peek() in DIRECTIONS:
                    return
                continue
            return

    def header(self, module):
        if self.peek() == "#":
            self.fail("parameters in a netlist module are not read")
        if self.peek() != "(":
            self.take(";")
            return
        self.take("(")
        while self.peek() != ")":
            word = self.peek()
            if word in DIRECTIONS:
                self.take()
                self.declaration(module, word)
            else:
                module.ports.append(self.take())
                if self.peek() == ",":
                    self.take(",")
        self.take(")")
        self.take(";")

    def instance(self, module, cell):
        if self.peek() == "#":
            self.fail(f"parameters on instance of {cell} are not read")
        name = self.take()
        instance = Instance(cell, name)
        self.take("(")
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name} of {cell} connects by position")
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
        module.instances.append(instance)

    def modules(self):
        found = {}
        while self.index < len(self.tokens):
            word = self.take()
            if word == "`" or word.startswith("`"):
                self.fail("compiler directives are not read")
            if word != "module":
                self.fail(f"expected 'module', found '{word}'")
            module = Module(self.take())
            self.header(module)
            while True:
                word = self.peek()
                if word is None:
                    self.fail(f"module {module.name} has no endmodule")
                if word == "endmodule":
                    self.take()
                    break
                if word in DECLARATIONS:
                    self.take()
                    self.declaration(module, word)
                    self.take(";")
                elif word == "assign":
                    self.take()
                    while True:
                        left = self.expression(module)
                        self.take("=")
                        right = self.expression(module)
                        module.assigns.append((left, right))
                        if self.peek() == ",":
                            self.take(",")
                            continue
                        break
                    self.take(";")
                elif self.tokens[self.index][0] == "name":
                    self.take()
                    self.instance(module, word)
                else:
                    self.fail(f"cannot read statement starting '{word}' in module {module.name}")
            found[module.name] = module
        return found


def read(path):
    with _open(path) as stream:
        text = stream.read()
    return _Parser(tokenize(text, path), path).modules()


def top_module(modules, name=None):
    if name:
        if name not in modules:
            raise NetlistError(f"no module {name} in the netlist")
        return modules[name]
    used = {instance.cell for module in modules.values() for instance in module.instances}
    tops = [module for module in modules.values() if module.name not in used]
    if len(tops) != 1:
        raise NetlistError(f"cannot tell the top module among {sorted(module.name for module in tops)}")
    return tops[0]


def leaf_counts(modules, top):
    memo = {}

    def expand(module, trail):
        if module.name in memo:
            return memo[module.name]
        if module.name in trail:
            raise NetlistError(f"module {module.name} instantiates itself")
        local = {}
        for instance in module.instances:
            if instance.cell in modules:
                for cell, count in expand(modules[instance.cell], trail | {module.name}).items():
                    local[cell] = local.get(cell, 0) + count
            else:
                local[instance.cell] = local.get(instance.cell, 0) + 1
        memo[module.name] = local
        return local

    return dict(expand(top, frozenset()))


MODULE_HEADER = re.compile(r"^\s*module\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", re.S | re.M)
PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\b([^;]*);", re.M)


def cell_pins(paths):
    cells = {}
    for path in paths:
        with _open(path) as stream:
            text = stream.read()
        text = re.sub(r"//[^\n]*", "", text)
        for match in MODULE_HEADER.finditer(text):
            name = match.group(1)
            body_end = text.find("endmodule", match.end())
            body = text[match.end():body_end]
            header = match.group(2)
            pins = {}
            order = []
            for part in header.split(","):
                words = re.sub(r"\[[^\]]*\]", " ", part).split()
                if not words:
                    continue
                if words[0] in DIRECTIONS:
                    pins[words[-1]] = words[0]
                order.append(words[-1])
            for declaration in PORT_DECLARATION.finditer(body):
                direction = declaration.group(1)
                names = re.sub(r"\[[^\]]*\]|\breg\b|\bwire\b|\blogic\b|\bsigned\b", " ", declaration.group(2))
                for pin in names.replace(",", " ").split():
                    pins[pin] = direction
            cells[name] = {"order": order, "pins": pins, "file": str(path)}
    return cells
