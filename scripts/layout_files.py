"""Readers for the DEF, LEF and structural Verilog that the layout flow writes, shared by the checks."""

import os
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
CELL_LEFS = [PLATFORM / "lef" / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]

# ASAP7 masters end in the flavour: _R (RVT), _L (LVT), _SL (SLVT)
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|FILLERxp|DECAP)")


def plain(name):
    """A DEF or Verilog name without its escapes."""
    return name.replace("\\", "")


def tcl_settings(path):
    """Values of the `set NAME VALUE` lines of a flow settings file; a braced value is kept as its text."""
    text = Path(path).read_text()
    values = {}
    position = 0
    for match in re.finditer(r"^set (\w+) ", text, re.M):
        if match.start() < position:
            continue
        start = match.end()
        if text[start] == "{":
            depth, end = 0, start
            while True:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                    if depth == 0:
                        break
                end += 1
            values[match.group(1)] = text[start + 1:end]
            position = end
        else:
            values[match.group(1)] = text[start:text.index("\n", start)].strip()
    return values


def tcl_list(text):
    """Top-level words of a Tcl list, braces stripped from each."""
    items, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth > 0:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth > 0:
                word += char
        elif char.isspace() and depth == 0:
            if word:
                items.append(word)
            word = ""
        else:
            word += char
    if word:
        items.append(word)
    return items


# LEF

def read_lef_sizes(paths):
    """Width and height in um of every macro in the LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
            elif words[0] == "SIZE" and name is not None:
                sizes[name] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return sizes


# DEF

class Def:
    def __init__(self):
        self.design = None
        self.units = 1000
        self.die = None
        self.components = {}
        self.pins = {}

    def um(self, value):
        return value / self.units


ORIENTED = {"N": (1, 1), "FS": (1, -1), "S": (-1, -1), "FN": (-1, 1)}


def read_def(path, want_pins=True):
    """Design name, units, die, components (master, status, x, y, orientation) and pin centres, in DEF units."""
    design = Def()
    section = None
    pending = ""
    with open(path) as stream:
        for line in stream:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("DESIGN "):
                    design.design = stripped.split()[1]
                elif stripped.startswith("UNITS DISTANCE MICRONS"):
                    design.units = int(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [int(n) for n in re.findall(r"-?\d+", stripped)]
                    xs, ys = numbers[0::2], numbers[1::2]
                    design.die = (min(xs), min(ys), max(xs), max(ys))
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                elif stripped.startswith("PINS ") and want_pins:
                    section = "PINS"
                continue
            if stripped.startswith("END " + section):
                if pending:
                    _take(design, section, pending)
                section, pending = None, ""
                continue
            if stripped.startswith("- ") and pending:
                _take(design, section, pending)
                pending = ""
            pending += " " + stripped
            if section == "COMPONENTS" and pending.rstrip().endswith(";"):
                _take(design, section, pending)
                pending = ""
    return design


def _take(design, section, text):
    words = text.split()
    if section == "COMPONENTS":
        name, master = plain(words[1]), words[2]
        status, x, y, orient = None, None, None, None
        for k, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[k - 1] == "+":
                status, x, y, orient = word, int(words[k + 2]), int(words[k + 3]), words[k + 5]
        design.components[name] = (master, status, x, y, orient)
    elif section == "PINS":
        name = plain(words[1])
        rect = re.search(r"LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        place = re.search(r"(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", text)
        if rect and place:
            x0, y0, x1, y1 = (int(v) for v in rect.groups())
            px, py, orient = int(place.group(2)), int(place.group(3)), place.group(4)
            cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
            if orient in ("E", "W", "FE", "FW"):
                cx, cy = (cy, -cx) if orient in ("E", "FW") else (-cy, cx)
            else:
                sx, sy = ORIENTED.get(orient, (1, 1))
                cx, cy = sx * cx, sy * cy
            design.pins[name] = (px + cx, py + cy)


# Structural Verilog

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|[()\[\]{},;.=:#]")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}       # name -> (direction, width or None)
        self.port_order = []
        self.instances = []   # (master, name, {pin: [net bits]})
        self.aliases = []     # (left bits, right bits) of assign statements
        self.wires = {}       # name -> (msb, lsb) of each bus wire


def _tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return TOKEN.findall(text)


def read_netlist(path):
    """Modules of a flat structural netlist, as the layout flow writes it."""
    tokens = _tokens(Path(path).read_text())
    modules = {}
    position = 0
    count = len(tokens)
    while position < count:
        if tokens[position] != "module":
            position += 1
            continue
        module = Module(plain(tokens[position + 1]))
        position += 2
        header_end = tokens.index(";", position)
        module.port_order = [plain(t) for t in tokens[position:header_end] if t not in "(),"]
        position = header_end + 1
        while tokens[position] != "endmodule":
            word = tokens[position]
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            if word in ("input", "output", "inout"):
                width = None
                names = statement[1:]
                if names and names[0] == "[":
                    msb, lsb = int(names[1]), int(names[3])
                    width = (msb, lsb)
                    names = names[5:]
                for name in names:
                    if name != ",":
                        module.ports[plain(name)] = (word, width)
            elif word in ("wire", "supply0", "supply1", "tri"):
                names = statement[1:]
                if names and names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    for name in names[5:]:
                        if name != ",":
                            module.wires[plain(name)] = width
            elif word == "assign":
                equal = statement.index("=")
                module.aliases.append((_bits(statement[1:equal]), _bits(statement[equal + 1:])))
            else:
                module.instances.append(_instance(statement))
        modules[module.name] = module
        position += 1
    return modules


def _instance(statement):
    master = plain(statement[0])
    k = 1
    if statement[k] == "#":
        depth = 0
        while True:
            if statement[k] == "(":
                depth += 1
            elif statement[k] == ")":
                depth -= 1
                if depth == 0:
                    break
            k += 1
        k += 1
    name = plain(statement[k])
    connections = {}
    k += 2
    while k < len(statement):
        if statement[k] == ".":
            pin = plain(statement[k + 1])
            depth, start = 0, k + 2
            j = start
            while True:
                if statement[j] == "(":
                    depth += 1
                elif statement[j] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                j += 1
            connections[pin] = _bits(statement[start + 1:j])
            k = j + 1
        else:
            k += 1
    return master, name, connections


def _bits(tokens):
    """Net bits of an expression: a name, a bit or part select, a constant or a concatenation, MSB first."""
    if not tokens:
        return []
    if tokens[0] == "{":
        parts, depth, current = [], 0, []
        for token in tokens[1:-1]:
            if token == "{":
                depth += 1
            elif token == "}":
                depth -= 1
            if token == "," and depth == 0:
                parts.append(current)
                current = []
            else:
                current.append(token)
        parts.append(current)
        bits = []
        for part in parts:
            bits += _bits(part)
        return bits
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        base = value[0].lower() if value[0] not in "sS" else value[1].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        width = int(size) if size else 32
        if base == "b":
            text = digits.rjust(width, digits[0] if digits[0] in "xXzZ" else "0")[-width:]
        else:
            number = int(digits, {"h": 16, "d": 10, "o": 8}[base])
            text = format(number, f"0{width}b")[-width:]
        return [f"1'b{c.lower()}" for c in text]
    name = plain(tokens[0])
    if len(tokens) >= 4 and tokens[1] == "[":
        if tokens[3] == ":":
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{b}]" for b in range(msb, lsb + step, step)]
        return [f"{name}[{tokens[2]}]"]
    return [name]


def port_bits(module, name):
    direction, width = module.ports[name]
    if width is None:
        return [name]
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{b}]" for b in range(msb, lsb + step, step)]
