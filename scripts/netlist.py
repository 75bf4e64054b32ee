"""Reader for the flat structural Verilog that the layout flow writes."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        width = self.widths.get(port)
        if width is None:
            return [port]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{port}[{index}]" for index in range(msb, lsb + step, step)]


class Instance:
    def __init__(self, master, name, pins):
        self.master = master
        self.name = name
        self.pins = pins


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def parse_expression(items, position):
    """Returns the bits of one connection, most significant first."""
    if items[position] == "{":
        bits = []
        position += 1
        while items[position] != "}":
            more, position = parse_expression(items, position)
            bits.extend(more)
            if items[position] == ",":
                position += 1
        return bits, position + 1
    name = items[position]
    position += 1
    if position < len(items) and items[position] == "[":
        index = items[position + 1]
        if items[position + 2] == ":":
            msb, lsb = int(index), int(items[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{index}]"], position + 3
    return [name], position


def read(path):
    with open(path) as handle:
        items = tokens(handle.read())
    modules = {}
    position = 0
    while position < len(items):
        if items[position] != "module":
            position += 1
            continue
        module = Module(items[position + 1])
        modules[module.name] = module
        position += 2
        while items[position] != ";":
            if items[position] not in "(),":
                module.ports.append(items[position])
            position += 1
        position += 1

        while items[position] != "endmodule":
            word = items[position]
            end = items.index(";", position)
            statement = items[position:end]
            if word in ("input", "output", "inout", "wire"):
                width = None
                rest = statement[1:]
                if rest and rest[0] == "[":
                    width = (int(rest[1]), int(rest[3]))
                    rest = rest[5:]
                for name in rest:
                    if name == ",":
                        continue
                    if word != "wire":
                        module.directions[name] = word
                    if width:
                        module.widths[name] = width
            elif word == "assign":
                equals = statement.index("=")
                left, _ = parse_expression(statement, 1)
                right, _ = parse_expression(statement, equals + 1)
                module.assigns.extend(zip(left, right))
            else:
                pins = {}
                cursor = 3
                while cursor < len(statement) - 1:
                    if statement[cursor] == ".":
                        pin = statement[cursor + 1]
                        if statement[cursor + 3] == ")":
                            pins[pin] = []
                            cursor += 4
                        else:
                            pins[pin], cursor = parse_expression(statement, cursor + 3)
                            cursor += 1
                    else:
                        cursor += 1
                module.instances.append(Instance(word, statement[1], pins))
            position = end + 1
        position += 1
    return modules
