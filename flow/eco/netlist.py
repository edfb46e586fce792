# ----------------------------------------------------------------------
# netlist.py
# Gate netlists and cell functions for the ECO
# ----------------------------------------------------------------------

import gzip
import re
from pathlib import Path

# ---------------------------------------------------------------- Liberty


def open_text(path):
    path = Path(path)
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def liberty_cells(paths):
    """Cell name -> {'inputs', 'outputs', 'functions', 'sequential'}."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                char = text[index]
                if char == "{":
                    depth += 1
                elif char == "}":
                    depth -= 1
                index += 1
            body = text[start:index]
            cell = {"inputs": [], "outputs": [], "functions": {}, "sequential": False}
            if re.search(r"\b(ff|latch|statetable|clock_gating_integrated_cell)\b\s*[\(:]", body):
                cell["sequential"] = True
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                pin_depth = 1
                pin_index = pin_start
                while pin_depth:
                    char = body[pin_index]
                    if char == "{":
                        pin_depth += 1
                    elif char == "}":
                        pin_depth -= 1
                    pin_index += 1
                pin_body = body[pin_start:pin_index]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell["outputs"].append(pin.group(1))
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                    if function:
                        cell["functions"][pin.group(1)] = function.group(1)
                else:
                    cell["inputs"].append(pin.group(1))
            cells[name] = cell
    return cells


def compile_function(text, inputs):
    """A Liberty function as a Python function of (values, mask)."""
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "mask", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"mask"})
    for name in names:
        if name not in inputs:
            raise ValueError(f"function {text!r} reads {name}, not an input")
    body = expression
    for name in names:
        body = re.sub(rf"\b{name}\b", f"v[{name!r}]", body)
    return eval(f"lambda v, mask: ({body}) & mask")


# ---------------------------------------------------------------- Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: ports, cells and their bit-level connections."""

    def __init__(self, path):
        self.widths = {}
        self.directions = {}
        self.cells = {}
        self.ports = []
        self.parse(tokens(Path(path).read_text()))

    def bits(self, name, high=None, low=None):
        width = self.widths.get(name)
        if width is None:
            return [name]
        top, bottom = width
        if high is None:
            indices = range(top, bottom - 1, -1) if top >= bottom else range(top, bottom + 1)
            return [f"{name}[{index}]" for index in indices]
        if low is None:
            return [f"{name}[{high}]"]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self, items, position):
        """Bits of one connection, most significant first."""
        token = items[position]
        if token == "{":
            result = []
            position += 1
            while items[position] != "}":
                if items[position] == ",":
                    position += 1
                    continue
                bits, position = self.expression(items, position)
                result += bits
            return result, position + 1
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0]]
            number = int(value[1:].replace("_", ""), base)
            width = int(size)
            return [f"1'b{(number >> index) & 1}" for index in range(width - 1, -1, -1)], position + 1
        name = clean(token)
        position += 1
        if position < len(items) and items[position] == "[":
            high = int(items[position + 1])
            if items[position + 2] == ":":
                low = int(items[position + 3])
                return self.bits(name, high, low), position + 5
            return self.bits(name, high), position + 3
        return self.bits(name), position

    def parse(self, items):
        position = items.index("module")
        position = items.index(";", position) + 1
        while position < len(items):
            token = items[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if items[position] == "[":
                    width = (int(items[position + 1]), int(items[position + 3]))
                    position += 5
                while items[position] != ";":
                    if items[position] != ",":
                        name = clean(items[position])
                        if width:
                            self.widths[name] = width
                        if token != "wire":
                            self.directions[name] = token
                            if name not in self.ports:
                                self.ports.append(name)
                    position += 1
                position += 1
                continue
            if token == "assign":
                raise ValueError("assign statements are not expected in a mapped netlist")
            master = token
            name = clean(items[position + 1])
            position += 2
            if items[position] != "(":
                raise ValueError(f"unparsed cell {master} {name}")
            position += 1
            pins = {}
            while items[position] != ")":
                if items[position] == ",":
                    position += 1
                    continue
                if items[position] != ".":
                    raise ValueError(f"unparsed connection in {name}: {items[position]}")
                pin = items[position + 1]
                position += 3
                if items[position] == ")":
                    pins[pin] = []
                    position += 1
                    continue
                bits, position = self.expression(items, position)
                pins[pin] = bits
                if items[position] != ")":
                    raise ValueError(f"unparsed connection {name}.{pin}")
                position += 1
            position += 2
            self.cells[name] = (master, pins)

    def port_bits(self, direction):
        result = []
        for name in self.ports:
            if self.directions[name] == direction:
                result += self.bits(name)
        return result
