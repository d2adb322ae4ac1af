import re

LISTED = 5


class NetlistError(Exception):
    pass


# TOKENS
# Escaped names are kept with their backslash and closing space, so that
# "\adc_data[5] " stays apart from bit 5 of the bus adc_data.
TOKEN = re.compile(r"\\(\S+)|//[^\n]*|/\*.*?\*/|([A-Za-z_][A-Za-z0-9_$]*)"
                   r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)", re.S)
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, name, based, number, punct = match.groups()
        if escaped is not None:
            tokens.append(("id", escaped if PLAIN.match(escaped) else "\\" + escaped + " "))
        elif name is not None:
            tokens.append(("id", name))
        elif based is not None:
            tokens.append(("const", based))
        elif number is not None:
            tokens.append(("num", number))
        elif punct is not None:
            tokens.append(("p", punct))
    return tokens


def bus_bits(name, span):
    msb, lsb = span
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# MODULES
class Module:
    def __init__(self, name):
        self.name = name
        self.header = []
        self.directions = {}   # port -> input, output or inout
        self.spans = {}        # bus -> (msb, lsb)
        self.instances = []    # (cell, name, [(pin, references)])
        self.assigns = []      # (left references, right references)

    def bits(self, reference):
        kind, name, span = reference
        if kind == "const":
            return [name] * span
        if span is None:
            return bus_bits(name, self.spans[name]) if name in self.spans else [name]
        if name not in self.spans:
            raise NetlistError(f"{name} is indexed in {self.name} but not declared as a bus")
        return bus_bits(name, span)

    def port_bits(self, direction):
        found = []
        for port in self.header:
            if self.directions[port] == direction:
                found += self.bits(("id", port, None))
        return found


# PARSER
# Compiler directives between modules and null ports in a module header are
# refused unless the caller asks for them. The scan-shift check asks, since
# Verilator compiles the same file and accepts both.
class Parser:
    def __init__(self, text, source, directives=False, null_ports=False):
        self.tokens = tokenize(text)
        self.position = 0
        self.source = source
        self.directives = directives
        self.null_ports = null_ports

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "")

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "eof" or (expected is not None and token[1] != expected):
            wanted = f"'{expected}'" if expected else "more text"
            raise NetlistError(f"{self.source}: expected {wanted}, found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def name(self):
        kind, value = self.take()
        if kind != "id":
            raise NetlistError(f"{self.source}: expected a name, found '{value}' at token {self.position}")
        return value

    def number(self):
        kind, value = self.take()
        if kind != "num":
            raise NetlistError(f"{self.source}: expected a number, found '{value}' at token {self.position}")
        return int(value)

    def span(self):
        self.take("[")
        msb = self.number()
        self.take(":")
        lsb = self.number()
        self.take("]")
        return msb, lsb

    def modules(self):
        return {module.name: module for module in self.each_module()}

    def each_module(self):
        while self.peek()[0] != "eof":
            if self.directives and self.peek()[1] == "`":
                while self.peek()[0] != "eof" and self.peek()[1] != "module":
                    self.take()
                continue
            self.take("module")
            yield self.module()

    def module(self):
        module = Module(self.name())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                if self.null_ports and self.peek()[1] == ",":
                    self.take(",")
                    continue
                module.header.append(self.name())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

        while True:
            kind, value = self.take()
            if value == "endmodule":
                break
            if value in ("input", "output", "inout", "wire"):
                self.declaration(module, value)
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                module.assigns.append((left, self.expression(module)))
                self.take(";")
            elif kind == "id":
                self.instance(module, value)
            else:
                raise NetlistError(f"{self.source}: unexpected '{value}' in module {module.name}")

        undeclared = [port for port in module.header if port not in module.directions]
        if undeclared:
            raise NetlistError(f"{self.source}: ports of {module.name} without a direction: {undeclared[:LISTED]}")
        return module

    def declaration(self, module, keyword):
        if keyword != "wire" and self.peek()[1] == "wire":
            self.take()
        span = self.span() if self.peek()[1] == "[" else None
        while True:
            name = self.name()
            if span:
                module.spans[name] = span
            if keyword != "wire":
                module.directions[name] = keyword
            if self.take()[1] == ";":
                return

    # A bus connected whole takes the span declared so far, as a one-pass read
    # sees it. A name with no span yet is looked up again for its bits.
    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            references = self.expression(module)
            while self.take()[1] != "}":
                references += self.expression(module)
            return references
        if kind == "const":
            width = value.split("'")[0]
            return [("const", value, int(width) if width else 32)]
        if kind != "id":
            raise NetlistError(f"{self.source}: unexpected '{value}' in an expression at token {self.position}")
        if self.peek()[1] != "[":
            return [("id", value, module.spans.get(value))]
        self.take("[")
        first = self.number()
        last = first
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
        self.take("]")
        return [("id", value, (first, last))]

    def instance(self, module, cell):
        name = self.name()
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            pins.append((pin, self.expression(module) if self.peek()[1] != ")" else []))
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


def read_module(path, name):
    try:
        with open(path) as source:
            text = source.read()
    except OSError as error:
        raise NetlistError(f"cannot read {path}: {error.strerror}")
    modules = Parser(text, path).modules()
    if name not in modules:
        raise NetlistError(f"{path} has no module {name}")
    return modules[name]
