"""Readers for the parts of DEF and LEF that the layout checks use."""

import re

SECTION = re.compile(r"^(COMPONENTS|PINS|SPECIALNETS|NETS|BLOCKAGES)\s+\d+\s*;\s*$(.*?)^END\s+\1\s*$",
                     re.M | re.S)


def statements(text):
    """Statements of a section, each as a token list without the closing ';'."""
    tokens = text.split()
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        elif token.endswith(";") and token != ";":
            current.append(token[:-1])
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def unescape(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.path = path
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        if not die:
            raise ValueError(f"{path}: no DIEAREA box")
        self.die = tuple(int(value) for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                                 r"(?:\s+STEP\s+(\d+)\s+(\d+))?", text, re.M):
            name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
            self.rows.append(dict(name=name, site=site, x=int(x), y=int(y), orient=orient,
                                  count_x=int(count_x), count_y=int(count_y),
                                  step_x=int(step_x or 0), step_y=int(step_y or 0)))
        self.tracks = []
        for match in re.finditer(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+([^;]+);",
                                 text, re.M):
            axis, start, count, step, layers = match.groups()
            for layer in layers.split():
                self.tracks.append(dict(axis=axis, start=int(start), count=int(count), step=int(step),
                                        layer=layer))
        sections = {match.group(1): match.group(2) for match in SECTION.finditer(text)}
        for required in ("COMPONENTS", "PINS", "NETS"):
            if required not in sections:
                raise ValueError(f"{path}: no {required} section")
        self.components = self._components(sections["COMPONENTS"])
        self.pins = self._pins(sections["PINS"])
        self.special = self._special(sections.get("SPECIALNETS", ""))
        self.nets = self._nets(sections["NETS"])
        self.blockages = sections.get("BLOCKAGES", "")

    def pin_box(self, name):
        """Bounding box of a placed pin's shapes."""
        pin = self.pins[name]
        if pin["x"] is None or not pin["rects"]:
            return None
        turn = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "E": (0, 1, -1, 0), "W": (0, -1, 1, 0),
                "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FE": (0, -1, -1, 0), "FW": (0, 1, 1, 0)}
        a, b, c, d = turn[pin["orient"]]
        xs, ys = [], []
        for _layer, (x1, y1, x2, y2) in pin["rects"]:
            for x, y in ((x1, y1), (x2, y2)):
                xs.append(pin["x"] + a * x + b * y)
                ys.append(pin["y"] + c * x + d * y)
        return min(xs), min(ys), max(xs), max(ys)

    def um(self, value):
        return value / self.units

    @staticmethod
    def _components(text):
        components = {}
        for tokens in statements(text):
            if tokens[0] != "-":
                continue
            name, master = unescape(tokens[1]), tokens[2]
            status, x, y, orient = None, None, None, None
            for index, token in enumerate(tokens):
                if token in ("PLACED", "FIXED", "FIRM", "COVER"):
                    status = token
                    x, y = int(tokens[index + 2]), int(tokens[index + 3])
                    orient = tokens[index + 5]
                elif token == "UNPLACED":
                    status = token
            components[name] = dict(master=master, status=status, x=x, y=y, orient=orient)
        return components

    @staticmethod
    def _pins(text):
        pins = {}
        for tokens in statements(text):
            if tokens[0] != "-":
                continue
            pin = dict(net=None, direction=None, layers=[], rects=[], x=None, y=None, orient=None,
                       special="SPECIAL" in tokens)
            index = 2
            while index < len(tokens):
                token = tokens[index]
                if token == "NET":
                    pin["net"] = unescape(tokens[index + 1])
                elif token == "DIRECTION":
                    pin["direction"] = tokens[index + 1]
                elif token == "LAYER":
                    pin["layers"].append(tokens[index + 1])
                    box = [int(tokens[index + offset]) for offset in (3, 4, 7, 8)]
                    pin["rects"].append((tokens[index + 1], box))
                elif token in ("PLACED", "FIXED", "COVER"):
                    pin["x"], pin["y"] = int(tokens[index + 2]), int(tokens[index + 3])
                    pin["orient"] = tokens[index + 5]
                index += 1
            pins[unescape(tokens[1])] = pin
        return pins

    @staticmethod
    def _special(text):
        """Wires of the special nets: {net: [(layer, width, shape, points)]}; vias are left out."""
        special = {}
        for tokens in statements(text):
            if tokens[0] != "-":
                continue
            wires = []
            index = 2
            layer = width = shape = None
            points = []

            def flush():
                if layer is not None and len(points) >= 2:
                    wires.append((layer, width, shape, list(points)))

            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD") and index + 2 < len(tokens) \
                        and not tokens[index + 1].startswith("("):
                    flush()
                    layer, width, shape, points = tokens[index + 1], int(tokens[index + 2]), None, []
                    index += 3
                    continue
                if token == "SHAPE":
                    shape = tokens[index + 1]
                    index += 2
                    continue
                if token == "(" and layer is not None:
                    x, y = tokens[index + 1], tokens[index + 2]
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                    index += 4
                    continue
                if token in ("+", ";") or token.startswith("USE"):
                    pass
                index += 1
            flush()
            special[unescape(tokens[1])] = wires
        return special

    @staticmethod
    def _nets(text):
        nets = {}
        for tokens in statements(text):
            if tokens[0] != "-":
                continue
            name = unescape(tokens[1])
            pins = []
            index = 2
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] == "(":
                    pins.append((unescape(tokens[index + 1]), tokens[index + 2]))
                    index += 4
                else:
                    index += 1
            nets[name] = pins
        return nets

    def core(self):
        """The core as the bounding box of the rows."""
        if not self.rows:
            raise ValueError(f"{self.path}: no rows")
        lx = min(row["x"] for row in self.rows)
        ly = min(row["y"] for row in self.rows)
        ux = max(row["x"] + row["count_x"] * max(row["step_x"], 1) for row in self.rows)
        heights = sorted({row["y"] for row in self.rows})
        if len(heights) < 2:
            raise ValueError(f"{self.path}: a single row height")
        return lx, ly, ux, heights[-1] + heights[1] - heights[0]


class Lef:
    def __init__(self, paths):
        self.macros = {}
        self.layers = {}
        for path in paths:
            with open(path) as handle:
                self._read(handle.read())

    def _read(self, text):
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            layer = dict(type=None, direction=None, width=None, spacing=None, pitch=None)
            kind = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
            layer["type"] = kind.group(1) if kind else None
            direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
            layer["direction"] = direction.group(1) if direction else None
            for key in ("WIDTH", "SPACING", "PITCH"):
                value = re.search(rf"^\s*{key}\s+([\d.]+)", body, re.M)
                layer[key.lower()] = float(value.group(1)) if value else None
            self.layers[name] = layer
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else None
            self.macros[name] = dict(width=float(size.group(1)), height=float(size.group(2)),
                                     kind=kind.group(1).strip() if kind else "", pins=pins)
