import os
import re


class InputError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []

    def port_bits(self, name):
        if name not in self.widths:
            raise InputError(f"{self.name} has no port {name}")
        msb, lsb = self.widths[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, connections):
        self.master = master
        self.name = name
        self.connections = connections


def bare(name):
    return name[1:] if name.startswith("\\") else name


def tokens(path):
    text = open(path).read()
    line = 1
    position = 0
    for match in TOKEN.finditer(text):
        line += text.count("\n", position, match.start())
        position = match.start()
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield word, line


class Reader:
    def __init__(self, path):
        self.path = path
        self.stream = tokens(path)
        self.pending = []
        self.line = 0

    def peek(self):
        if not self.pending:
            try:
                self.pending.append(next(self.stream))
            except StopIteration:
                return None
        return self.pending[0][0]

    def take(self, expected=None):
        if self.peek() is None:
            raise InputError(f"{self.path}: unexpected end of file")
        word, self.line = self.pending.pop(0)
        if expected is not None and word != expected:
            self.fail(f"expected '{expected}', found '{word}'")
        return word

    def fail(self, text):
        raise InputError(f"{self.path}:{self.line}: unparsed line: {text}")


def read_range(reader):
    reader.take("[")
    msb = int(reader.take())
    reader.take(":")
    lsb = int(reader.take())
    reader.take("]")
    return msb, lsb


def read_expression(reader, module, wires):
    word = reader.take()
    if word == "{":
        bits = []
        while True:
            bits.extend(read_expression(reader, module, wires))
            separator = reader.take()
            if separator == "}":
                return bits
            if separator != ",":
                reader.fail(f"'{separator}' in a concatenation")
    if re.match(r"^\d+'[bB]", word):
        digits = word.split("'")[1][1:].replace("_", "")
        width = int(word.split("'")[0])
        return ["1'b" + digit.lower() for digit in digits.rjust(width, "0")[-width:]]
    if re.match(r"^\d+'", word) or word[0].isdigit():
        reader.fail(f"constant {word}")
    name = bare(word)
    if reader.peek() == "[":
        reader.take("[")
        index = int(reader.take())
        if reader.peek() == ":":
            reader.take(":")
            low = int(reader.take())
            reader.take("]")
            step = -1 if index >= low else 1
            return [f"{name}[{i}]" for i in range(index, low + step, step)]
        reader.take("]")
        return [f"{name}[{index}]"]
    width = wires.get(name) or module.widths.get(name)
    if width and width[0] is not None:
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
    return [name]


def read_module(reader):
    module = Module(bare(reader.take()))
    wires = {}
    reader.take("(")
    while True:
        word = reader.take()
        if word == ")":
            break
        if word != ",":
            module.ports.append(bare(word))
    reader.take(";")
    while True:
        word = reader.take()
        if word == "endmodule":
            return module
        if word in ("input", "output", "inout", "wire"):
            width = (None, None)
            if reader.peek() == "[":
                width = read_range(reader)
            while True:
                name = bare(reader.take())
                if word == "wire":
                    wires[name] = width
                else:
                    module.directions[name] = word
                    module.widths[name] = width
                separator = reader.take()
                if separator == ";":
                    break
                if separator != ",":
                    reader.fail(f"'{separator}' in a declaration")
            continue
        if word == "assign":
            reader.fail("assign statement")
        master = bare(word)
        if not re.match(r"^[A-Za-z_]", master):
            reader.fail(word)
        name = bare(reader.take())
        reader.take("(")
        connections = {}
        while True:
            word = reader.take()
            if word == ")":
                break
            if word == ",":
                continue
            if word != ".":
                reader.fail(f"connection of {name} at '{word}'")
            pin = bare(reader.take())
            reader.take("(")
            if reader.peek() == ")":
                reader.take(")")
                connections[pin] = []
                continue
            connections[pin] = read_expression(reader, module, wires)
            reader.take(")")
        reader.take(";")
        module.instances.append(Instance(master, name, connections))


def read_netlist(path):
    if not os.path.isfile(path):
        raise InputError(f"missing netlist {path}")
    reader = Reader(path)
    modules = {}
    while reader.peek() is not None:
        word = reader.take()
        if word != "module":
            reader.fail(word)
        module = read_module(reader)
        modules[module.name] = module
    if not modules:
        raise InputError(f"{path}: no module")
    return modules
