"""Reader for the flat structural Verilog that the router writes."""

import re

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, constant, number, other = match.groups()
        if escaped is not None:
            yield "name", escaped
        elif name is not None:
            yield "name", name
        elif constant is not None:
            yield "const", constant
        elif number is not None:
            yield "number", number
        else:
            yield "punct", other


class Netlist:
    """Ports, instances and nets of one flat module.

    Net names are bit names (``bus[3]``); an ``assign`` of one net to another
    joins them under one name.
    """

    def __init__(self, path, top=None):
        self.path = path
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        self.ports = {}
        self.instances = {}
        self.assigns = []
        self._parse(stream, top)
        self._join()

    def _parse(self, stream, top):
        index = 0
        found = False
        count = len(stream)

        def expect(value):
            nonlocal index
            if stream[index][1] != value:
                raise ValueError(f"{self.path}: expected '{value}', found '{stream[index][1]}' at token {index}")
            index += 1

        def bits(position):
            """A net expression from position: a list of bit names, and the next position."""
            kind, value = stream[position]
            if value == "{" and kind == "punct":
                found_bits = []
                position += 1
                while stream[position][1] != "}":
                    part, position = bits(position)
                    found_bits.extend(part)
                    if stream[position][1] == ",":
                        position += 1
                return found_bits, position + 1
            if kind == "const":
                width, digits = value.split("'")
                base = digits[0].lower()
                digits = digits[1:].replace("_", "")
                if base == "b":
                    binary = digits
                elif base == "h":
                    binary = "".join(format(int(digit, 16), "04b") if digit not in "xXzZ" else digit * 4
                                     for digit in digits)
                else:
                    binary = format(int(digits, 8 if base == "o" else 10), "b")
                binary = binary.rjust(int(width), "0")[-int(width):]
                return [f"1'b{bit}" for bit in binary], position + 1
            if kind != "name":
                raise ValueError(f"{self.path}: unexpected '{value}' in a connection at token {position}")
            position += 1
            if position + 2 < count and stream[position][1] == "[" and stream[position + 2][1] == "]":
                return [f"{value}[{stream[position + 1][1]}]"], position + 3
            if position + 4 < count and stream[position][1] == "[" and stream[position + 2][1] == ":":
                high, low = int(stream[position + 1][1]), int(stream[position + 3][1])
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)], position + 5
            if value in self.widths:
                return [f"{value}[{bit}]" for bit in self.widths[value]], position
            return [value], position

        self.widths = {}
        while index < count:
            kind, value = stream[index]
            if value == "module":
                name = stream[index + 1][1]
                if top is None or name == top:
                    found = True
                    self.top = name
                    while stream[index][1] != ";":
                        index += 1
                    index += 1
                    break
            index += 1
        if not found:
            raise ValueError(f"{self.path}: no module {top or ''}")

        while index < count:
            kind, value = stream[index]
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                direction = value
                index += 1
                span = None
                if stream[index][1] == "[":
                    high, low = int(stream[index + 1][1]), int(stream[index + 3][1])
                    span = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
                    index += 5
                while True:
                    name = stream[index][1]
                    index += 1
                    if span is not None:
                        self.widths[name] = span
                    if direction != "wire":
                        for bit in ([f"{name}[{bit}]" for bit in span] if span is not None else [name]):
                            self.ports[bit] = direction
                    if stream[index][1] == ",":
                        index += 1
                        continue
                    expect(";")
                    break
                continue
            if value == "assign":
                left, index = bits(index + 1)
                expect("=")
                right, index = bits(index)
                expect(";")
                if len(left) != len(right):
                    raise ValueError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                self.assigns.extend(zip(left, right))
                continue
            if kind == "name":
                master = value
                name = stream[index + 1][1]
                index += 2
                if stream[index][1] == "#":
                    raise ValueError(f"{self.path}: parameters on instance {name}")
                expect("(")
                pins = {}
                while stream[index][1] != ")":
                    expect(".")
                    pin = stream[index][1]
                    index += 1
                    expect("(")
                    if stream[index][1] == ")":
                        connected = []
                    else:
                        connected, index = bits(index)
                    expect(")")
                    pins[pin] = connected
                    if stream[index][1] == ",":
                        index += 1
                expect(")")
                expect(";")
                self.instances[name] = (master, pins)
                continue
            raise ValueError(f"{self.path}: cannot read '{value}' at token {index}")
        raise ValueError(f"{self.path}: no endmodule")

    def _join(self):
        """Names each net by its port where an assign joins it to one."""
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in self.assigns:
            a, b = find(left), find(right)
            if a == b:
                continue
            if b in self.ports:
                a, b = b, a
            parent[b] = a
        self.alias = {net: find(net) for net in parent}

    def net(self, name):
        return self.alias.get(name, name)
