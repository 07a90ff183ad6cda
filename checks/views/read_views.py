#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from collections import Counter

TOP = "borneo_djr"
CHECK = "views"
CORNERS = ("ss", "tt", "ff")
EDGES = ("north", "east", "south", "west")
SUPPLY_USES = ("POWER", "GROUND")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
TIME_UNITS = {"fs": 0.001, "ps": 1.0, "ns": 1000.0, "us": 1e6}
EDGE_TOLERANCE_UM = 0.0005
SAMPLE_LIMIT = 10

LEF_MACRO_IGNORED = {"FOREIGN", "SYMMETRY", "SITE", "PROPERTY", "EEQ", "LEQ", "SOURCE", "FIXEDMASK"}
LEF_PIN_IGNORED = {"SHAPE", "MUSTJOIN", "TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                   "PROPERTY"}
CONSTRAINT_TYPES = {"setup_rising", "setup_falling", "hold_rising", "hold_falling",
                    "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
DELAY_TYPES = {"rising_edge", "falling_edge", "combinational", "combinational_rise", "combinational_fall"}
TREE_TYPES = {"min_clock_tree_path", "max_clock_tree_path"}
CONSTRAINT_TABLES = ("rise_constraint", "fall_constraint")
DELAY_TABLES = ("cell_rise", "cell_fall")
SLEW_TABLES = ("rise_transition", "fall_transition")
TABLE_EDGES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}
LIBERTY_PIN_IGNORED = {"internal_power", "receiver_capacitance", "ccsn_first_stage", "ccsn_last_stage"}
LIBERTY_CELL_IGNORED = {"leakage_power", "statetable", "test_cell", "dynamic_current"}
SDC_COMMANDS = {"create_clock": "clock", "set_case_analysis": "case analysis", "set_input_delay": "input delay",
                "set_output_delay": "output delay", "set_max_delay": "max delay", "set_min_delay": "min delay",
                "set_false_path": "false path", "set_multicycle_path": "multicycle path"}


class Unread(Exception):
    pass


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except FileNotFoundError:
        raise Unread(f"{path} not found")
    except (OSError, UnicodeDecodeError) as error:
        raise Unread(f"cannot read {path}: {error}")
    if not text.strip():
        raise Unread(f"{path} is empty")
    return text


def bit_name(name, bus_chars="[]"):
    name = name.replace("\\[", "[").replace("\\]", "]")
    if bus_chars != "[]" and len(bus_chars) == 2:
        name = re.sub(re.escape(bus_chars[0]) + r"(\d+)" + re.escape(bus_chars[1]) + "$", r"[\1]", name)
    return name


def interface(name):
    parts = name.split("[")[0].split("_")
    return "_".join(parts[:-1]) if len(parts) > 1 else parts[0]


def bit_key(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Unread(f"{where}: '{text}' is not a number")


def table(headers, rows):
    cells = [[str(value) for value in headers]] + [[str(value) for value in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(headers))]
    lines = ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells]
    lines.insert(1, "  ".join("-" * width for width in widths))
    return "\n".join(lines)


def figure(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


# ABSTRACT LEF
class Words:
    def __init__(self, path, text):
        self.path = path
        self.items = []
        for line_number, line in enumerate(text.splitlines(), 1):
            line = re.sub(r"(^|\s)#.*", "", line)
            for match in re.finditer(r'"[^"]*"|;|[^\s;]+', line):
                self.items.append((match.group(0), line_number))
        self.position = 0

    def done(self):
        return self.position >= len(self.items)

    def where(self):
        line = self.items[min(self.position, len(self.items)) - 1][1] if self.items else 0
        return f"{self.path} line {line}"

    def next(self):
        if self.done():
            raise Unread(f"{self.path} ends inside a statement (truncated?)")
        word = self.items[self.position][0]
        self.position += 1
        return word

    def statement(self):
        words = []
        while True:
            word = self.next()
            if word == ";":
                return words
            words.append(word)


def read_geometry(words, block, strict):
    shapes, layers = [], []
    layer = None
    while True:
        key = words.next().upper()
        if key == "END":
            return shapes, layers
        values = words.statement()
        if key == "LAYER":
            if not values:
                raise Unread(f"{words.where()}: LAYER without a name in {block}")
            layer = values[0]
            layers.append(layer)
        elif key in ("RECT", "POLYGON"):
            if layer is None:
                raise Unread(f"{words.where()}: {key} before any LAYER in {block}")
            if values and values[0].upper() == "MASK":
                values = values[2:]
            if values and values[0].upper() == "ITERATE":
                raise Unread(f"{words.where()}: {key} ITERATE in {block} is not read")
            points = [number(value, words.where()) for value in values]
            if len(points) < 4 or len(points) % 2 or (key == "RECT" and len(points) != 4):
                raise Unread(f"{words.where()}: {key} with {len(points)} coordinates in {block}")
            xs, ys = points[0::2], points[1::2]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
        elif key in ("WIDTH", "CLASS", "DESIGNRULEWIDTH", "SPACING"):
            continue
        elif key in ("VIA", "PATH") and not strict:
            continue
        else:
            raise Unread(f"{words.where()}: {key} in {block} is not read")


def read_lef_pin(words, name, ignored):
    pin = {"direction": None, "use": None, "shapes": []}
    while True:
        key = words.next().upper()
        if key == "END":
            end = words.next()
            if end != name:
                raise Unread(f"{words.where()}: PIN {name} closed by END {end}")
            return pin
        if key == "PORT":
            pin["shapes"] += read_geometry(words, f"PIN {name} PORT", True)[0]
            continue
        values = words.statement()
        if key == "DIRECTION" and values:
            pin["direction"] = values[0].upper()
        elif key == "USE" and values:
            pin["use"] = values[0].upper()
        elif key.startswith("ANTENNA") or key in LEF_PIN_IGNORED:
            ignored[f"PIN {key}"] += 1
        else:
            raise Unread(f"{words.where()}: {key} in PIN {name} is not read")


def read_lef_macro(words, name, ignored):
    macro = {"name": name, "class": None, "size": None, "origin": (0.0, 0.0), "pins": {}, "obstruction_layers": []}
    while True:
        key = words.next().upper()
        if key == "END":
            end = words.next()
            if end != name:
                raise Unread(f"{words.where()}: MACRO {name} closed by END {end}")
            return macro
        if key == "PIN":
            pin_name = words.next()
            if pin_name in macro["pins"]:
                raise Unread(f"{words.where()}: PIN {pin_name} appears twice")
            macro["pins"][pin_name] = read_lef_pin(words, pin_name, ignored)
            continue
        if key == "OBS":
            macro["obstruction_layers"] += read_geometry(words, "OBS", False)[1]
            continue
        values = words.statement()
        if key == "SIZE":
            if len(values) != 3 or values[1].upper() != "BY":
                raise Unread(f"{words.where()}: SIZE {' '.join(values)} is not 'W BY H'")
            macro["size"] = (number(values[0], words.where()), number(values[2], words.where()))
        elif key == "ORIGIN":
            if len(values) != 2:
                raise Unread(f"{words.where()}: ORIGIN {' '.join(values)} is not 'X Y'")
            macro["origin"] = (number(values[0], words.where()), number(values[1], words.where()))
        elif key == "CLASS":
            macro["class"] = " ".join(values)
        elif key in LEF_MACRO_IGNORED:
            ignored[f"MACRO {key}"] += 1
        else:
            raise Unread(f"{words.where()}: {key} in MACRO {name} is not read")


def read_lef(path):
    words = Words(path, read_text(path))
    ignored = Counter()
    bus_chars = "[]"
    macros = {}
    ended = False
    while not words.done():
        key = words.next().upper()
        if key == "MACRO":
            name = words.next()
            macros[name] = read_lef_macro(words, name, ignored)
        elif key in ("UNITS", "PROPERTYDEFINITIONS"):
            while not (words.next().upper() == "END" and words.next().upper() == key):
                pass
        elif key == "END":
            if words.next().upper() != "LIBRARY":
                raise Unread(f"{words.where()}: END outside any block")
            ended = True
            break
        else:
            values = words.statement()
            if key == "BUSBITCHARS" and values:
                bus_chars = values[0].strip('"')
            elif key not in ("VERSION", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                ignored[key] += 1
    if not ended:
        raise Unread(f"{path} has no END LIBRARY (truncated?)")
    if TOP not in macros:
        raise Unread(f"{path} has no MACRO {TOP} (found {', '.join(macros) or 'none'})")
    macro = macros[TOP]
    if macro["size"] is None:
        raise Unread(f"{path}: MACRO {TOP} has no SIZE")
    macro["pins"] = {bit_name(name, bus_chars): pin for name, pin in macro["pins"].items()}
    macro["other_macros"] = sorted(name for name in macros if name != TOP)
    macro["ignored"] = ignored
    return macro


def pin_edges(shapes, outline):
    left, bottom, right, top = outline
    edges, outside = set(), False
    for _, x1, y1, x2, y2 in shapes:
        if x1 < left - EDGE_TOLERANCE_UM or y1 < bottom - EDGE_TOLERANCE_UM \
                or x2 > right + EDGE_TOLERANCE_UM or y2 > top + EDGE_TOLERANCE_UM:
            outside = True
        if abs(y2 - top) <= EDGE_TOLERANCE_UM:
            edges.add("north")
        if abs(x2 - right) <= EDGE_TOLERANCE_UM:
            edges.add("east")
        if abs(y1 - bottom) <= EDGE_TOLERANCE_UM:
            edges.add("south")
        if abs(x1 - left) <= EDGE_TOLERANCE_UM:
            edges.add("west")
    return "+".join(edge for edge in EDGES if edge in edges) or "interior", outside


# NETLIST PORTS
def read_netlist(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    match = re.search(rf"\bmodule\s+{TOP}\b(.*?)\bendmodule\b", text, flags=re.S)
    if not match:
        raise Unread(f"{path} has no module {TOP} closed by endmodule")
    body = match.group(1).lstrip()
    if body.startswith("#"):
        raise Unread(f"{path}: the parameters of module {TOP} are not read")
    if not body.startswith("("):
        raise Unread(f"{path}: module {TOP} has no port list")
    header, _, rest = body[1:].partition(";")
    header = header.rstrip().rstrip(")")
    name = r"(\\\S+|[A-Za-z_][\w$]*)"
    declaration = re.compile(r"^(input|output|inout)\s+(?:(?:wire|reg|logic|signed)\s+)*"
                             r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.*)$", re.S)
    ports, order = {}, []

    def declare(direction, msb, lsb, port):
        port = port.strip().lstrip("\\")
        if port in ports:
            raise Unread(f"{path}: port {port} of {TOP} is declared twice")
        ports[port] = (direction, None if msb is None else (int(msb), int(lsb)))

    entries = [entry.strip() for entry in header.split(",") if entry.strip()]
    if any(re.match(r"^(input|output|inout)\b", entry) for entry in entries):
        direction = msb = lsb = None
        for entry in entries:
            found = declaration.match(entry)
            if found:
                direction, msb, lsb = found.group(1), found.group(2), found.group(3)
                entry = found.group(4)
            if direction is None or not re.fullmatch(name, entry.strip()):
                raise Unread(f"{path}: port entry '{entry}' of {TOP} is not read")
            declare(direction, msb, lsb, entry)
            order.append(entry.strip().lstrip("\\"))
    else:
        for entry in entries:
            if not re.fullmatch(name, entry):
                raise Unread(f"{path}: port entry '{entry}' of {TOP} is not read")
            order.append(entry.lstrip("\\"))
        for statement in rest.split(";"):
            statement = statement.strip()
            found = declaration.match(statement)
            if not found:
                continue
            for port in found.group(4).split(","):
                if not re.fullmatch(name, port.strip()):
                    raise Unread(f"{path}: declaration '{statement}' is not read")
                declare(found.group(1), found.group(2), found.group(3), port)
    undeclared = [port for port in order if port not in ports]
    unlisted = [port for port in ports if port not in order]
    if undeclared or unlisted:
        raise Unread(f"{path}: ports listed but not declared {undeclared[:5]}, declared but not listed {unlisted[:5]}")
    bits = {}
    for port, (direction, bounds) in ports.items():
        if bounds is None:
            bits[port] = direction
        else:
            low, high = sorted(bounds)
            for index in range(low, high + 1):
                bits[f"{port}[{index}]"] = direction
    return {"ports": len(ports), "buses": sum(1 for _, bounds in ports.values() if bounds), "bits": bits}


# LIBERTY
TOKEN = re.compile(r'(?P<string>"(?:[^"\\]|\\.)*")|(?P<newline>\n)|(?P<mark>[(){}:;,])'
                   r'|(?P<word>[^\s(){}:;,"]+)|(?P<space>[ \t\r\f\v]+)|(?P<other>.)')


class Group:
    def __init__(self, kind, names, line):
        self.kind, self.names, self.line = kind, names, line
        self.attributes, self.complex, self.groups = {}, {}, []

    def attribute(self, name, default=None):
        values = self.attributes.get(name)
        return values[-1] if values else default

    def label(self):
        return f"{self.kind}({', '.join(self.names)}) of line {self.line}"


class LibertyParser:
    def __init__(self, path, text):
        self.path = path
        self.unterminated = Counter()
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = text.replace("\\\r\n", " ").replace("\\\n", " ")
        self.tokens, line = [], 1
        for match in TOKEN.finditer(text):
            kind = match.lastgroup
            if kind == "other":
                raise Unread(f"{path} line {line}: stray '{match.group(0)}'")
            if kind != "space":
                self.tokens.append((kind, match.group(0), line))
            if kind == "newline":
                line += 1
        self.position = 0
        self.open = []

    def where(self):
        line = self.tokens[min(self.position, len(self.tokens) - 1)][2] if self.tokens else 0
        return f"{self.path} line {line}"

    def peek(self, skip_newlines=True):
        position = self.position
        while position < len(self.tokens):
            if not (skip_newlines and self.tokens[position][0] == "newline"):
                return self.tokens[position]
            position += 1
        return None

    def take(self, skip_newlines=True):
        while self.position < len(self.tokens):
            token = self.tokens[self.position]
            self.position += 1
            if not (skip_newlines and token[0] == "newline"):
                return token
        inside = self.open[-1].label() if self.open else "the library"
        raise Unread(f"{self.path} ends inside {inside} (truncated?)")

    def arguments(self):
        values = []
        while True:
            kind, text, _ = self.take()
            if text == ")":
                return values
            if text == ",":
                continue
            if kind not in ("string", "word"):
                raise Unread(f"{self.where()}: '{text}' in an argument list")
            values.append(text[1:-1] if kind == "string" else text)

    def body(self, group):
        self.open.append(group)
        while True:
            kind, text, line = self.take()
            if text == "}":
                self.open.pop()
                return group
            if kind != "word":
                raise Unread(f"{self.path} line {line}: '{text}' where a statement should start")
            mark = self.take()[1]
            if mark == ":":
                values = []
                while True:
                    token = self.peek(skip_newlines=False)
                    if token is None:
                        raise Unread(f"{self.path} ends inside {group.label()} (truncated?)")
                    if token[1] == ";":
                        self.take(skip_newlines=False)
                        break
                    if token[0] == "newline" or token[1] == "}":
                        self.unterminated[text] += 1
                        break
                    self.take(skip_newlines=False)
                    values.append(token[1][1:-1] if token[0] == "string" else token[1])
                if not values:
                    raise Unread(f"{self.path} line {line}: attribute {text} has no value")
                group.attributes.setdefault(text, []).append(" ".join(values))
            elif mark == "(":
                values = self.arguments()
                after = self.peek()
                if after is not None and after[1] == "{":
                    self.take()
                    group.groups.append(self.body(Group(text, values, line)))
                elif after is not None and after[1] == ";":
                    self.take()
                    group.complex.setdefault(text, []).append(values)
                else:
                    self.unterminated[text] += 1
                    group.complex.setdefault(text, []).append(values)
            else:
                raise Unread(f"{self.path} line {line}: '{mark}' after {text}")

    def library(self):
        kind, text, line = self.take()
        if text != "library" or self.take()[1] != "(":
            raise Unread(f"{self.path} line {line}: does not start with library(...)")
        names = self.arguments()
        if self.take()[1] != "{":
            raise Unread(f"{self.where()}: library({', '.join(names)}) has no body")
        root = self.body(Group("library", names, line))
        if self.peek() is not None:
            raise Unread(f"{self.where()}: text after the end of the library")
        return root


def table_values(group, scale, where):
    rows = group.complex.get("values")
    if not rows:
        raise Unread(f"{where}: {group.kind} has no values")
    numbers = [number(item.strip(), where) for row in rows for value in row for item in value.split(",") if item.strip()]
    if not numbers:
        raise Unread(f"{where}: {group.kind} has an empty values table")
    return [value * scale for value in numbers]


def read_arc(timing, scale, where):
    kind = timing.attribute("timing_type", "combinational")
    if kind in CONSTRAINT_TYPES:
        wanted = CONSTRAINT_TABLES
    elif kind in DELAY_TYPES or kind in TREE_TYPES:
        wanted = DELAY_TABLES
    else:
        raise Unread(f"{where}: timing_type {kind} is not read")
    arc = {"type": kind, "related": " ".join((timing.attribute("related_pin") or "").split()), "slew": None}
    for table_group in timing.groups:
        if table_group.kind in wanted:
            arc[TABLE_EDGES[table_group.kind]] = max(table_values(table_group, scale, where))
        elif table_group.kind in SLEW_TABLES:
            slew = max(table_values(table_group, scale, where))
            arc["slew"] = slew if arc["slew"] is None else max(arc["slew"], slew)
        else:
            raise Unread(f"{where}: {table_group.kind} in a {kind} arc is not read")
    edges = [arc[edge] for edge in ("rise", "fall") if edge in arc]
    if not edges:
        raise Unread(f"{where}: {kind} arc has none of {', '.join(wanted)}")
    if kind not in TREE_TYPES and not arc["related"]:
        raise Unread(f"{where}: {kind} arc has no related_pin")
    arc["worst"] = max(edges)
    return arc


def read_liberty_pin(group, names, inherited, scale, ignored, path):
    pins = {}
    where = f"{path} {group.label()}"
    arcs = list(inherited.get("arcs", []))
    for child in group.groups:
        if child.kind == "timing":
            arcs.append(read_arc(child, scale, f"{path} timing of line {child.line}"))
        elif child.kind in LIBERTY_PIN_IGNORED:
            ignored[f"pin {child.kind}"] += 1
        else:
            raise Unread(f"{where}: group {child.kind} is not read")
    direction = group.attribute("direction", inherited.get("direction"))
    if direction not in ("input", "output", "inout", "internal"):
        raise Unread(f"{where}: direction {direction} is not read")
    for name in names:
        pins[bit_name(name)] = {"direction": direction, "arcs": arcs, "supply": False,
                                "clock": group.attribute("clock", inherited.get("clock", "false")) == "true"}
    return pins


def read_liberty(path):
    parser = LibertyParser(path, read_text(path))
    root = parser.library()
    unit = re.fullmatch(r'"?\s*(\d+(?:\.\d+)?)\s*(fs|ps|ns|us)\s*"?', root.attribute("time_unit", "") or "")
    if not unit:
        raise Unread(f"{path}: time_unit {root.attribute('time_unit')} is not read")
    scale = float(unit.group(1)) * TIME_UNITS[unit.group(2)]
    types = {group.names[0]: group for group in root.groups if group.kind == "type" and group.names}
    cells = [group for group in root.groups if group.kind == "cell"]
    cell = next((group for group in cells if group.names == [TOP]), None)
    if cell is None:
        raise Unread(f"{path} has no cell {TOP} (found {', '.join(n for c in cells for n in c.names) or 'none'})")
    ignored = Counter()
    pins = {}

    def add(found, where):
        for name, pin in found.items():
            if name in pins:
                raise Unread(f"{path}: pin {name} appears twice ({where})")
            pins[name] = pin

    for group in cell.groups:
        if group.kind == "pin":
            add(read_liberty_pin(group, group.names, {}, scale, ignored, path), group.label())
        elif group.kind == "pg_pin":
            for name in group.names:
                add({name: {"direction": group.attribute("direction", "inout"), "arcs": [], "supply": True,
                            "clock": False}}, group.label())
        elif group.kind == "bus":
            bus_arcs = [read_arc(child, scale, f"{path} timing of line {child.line}")
                        for child in group.groups if child.kind == "timing"]
            inherited = {"direction": group.attribute("direction"), "clock": group.attribute("clock", "false"),
                         "arcs": bus_arcs}
            bits = [child for child in group.groups if child.kind == "pin"]
            for child in group.groups:
                if child.kind not in ("pin", "timing"):
                    raise Unread(f"{path} {group.label()}: group {child.kind} is not read")
            if bits:
                for child in bits:
                    add(read_liberty_pin(child, child.names, inherited, scale, ignored, path), child.label())
                continue
            bus_type = types.get(group.attribute("bus_type", ""))
            if bus_type is None:
                raise Unread(f"{path} {group.label()}: no pins and no type {group.attribute('bus_type')}")
            first = int(number(bus_type.attribute("bit_from", ""), path))
            last = int(number(bus_type.attribute("bit_to", ""), path))
            names = [f"{group.names[0]}[{index}]" for index in range(min(first, last), max(first, last) + 1)]
            add(read_liberty_pin(Group("pin", names, group.line), names, inherited, scale, ignored, path),
                group.label())
        elif group.kind in LIBERTY_CELL_IGNORED:
            ignored[f"cell {group.kind}"] += 1
        else:
            raise Unread(f"{path} {group.label()}: group {group.kind} in the cell is not read")
    return {"library": root.names[0] if root.names else None, "pins": pins, "ignored": ignored,
            "unterminated": parser.unterminated, "time_unit": unit.group(0).strip('" '),
            "voltage": root.attribute("nom_voltage"), "temperature": root.attribute("nom_temperature"),
            "arcs": Counter(arc["type"] for pin in pins.values() for arc in pin["arcs"])}


# BLOCK TIMING REPORTS
TIMING_GROUP = re.compile(r"^(min_delay/hold|max_delay/setup) group (.+)$")
ENDPOINT = re.compile(r"^(?P<endpoint>\S.*?)\s+(?P<required>-?\d+(?:\.\d+)?)\s+(?P<actual>-?\d+(?:\.\d+)?)"
                      r"\s+(?P<slack>-?\d+(?:\.\d+)?) \((?:MET|VIOLATED)\)$")


def read_timing(path):
    worst = {"setup": None, "hold": None}
    endpoints = Counter()
    kind = group = None
    warnings = []
    for line_number, line in enumerate(read_text(path).splitlines(), 1):
        text = line.strip()
        # The timer's warnings about the constraints go to the report as notes
        found = re.fullmatch(r"\[WARNING STA-\d+\] (.+)", text)
        if found:
            warnings.append(found.group(1))
            continue
        if not text or set(text) == {"-"} or text == "No paths found." \
                or re.fullmatch(r"Required\s+Actual", text) or re.fullmatch(r"Endpoint\s+Delay\s+Delay\s+Slack", text):
            continue
        found = TIMING_GROUP.match(text)
        if found:
            kind = "hold" if found.group(1).startswith("min") else "setup"
            group = found.group(2)
            continue
        found = ENDPOINT.match(text)
        if not found or kind is None:
            raise Unread(f"{path} line {line_number}: '{text}' is not read")
        endpoints[kind] += 1
        slack = float(found.group("slack"))
        if worst[kind] is None or slack < worst[kind]["slack"]:
            worst[kind] = {"slack": slack, "endpoint": found.group("endpoint"), "group": group}
    return {"worst": worst, "endpoints": endpoints, "warnings": warnings}


# SDC PORT REFERENCES
def read_ports(path):
    """Ports that registers launch or capture in one mode, as the hand-off netlist times them."""
    text = read_text(path)
    lines = text.splitlines()
    head = re.fullmatch(r"# registers (\d+) without_rising_clock (\d+)", lines[0]) if lines else None
    if not head or len(lines) < 3 or lines[1].split("\t") != ["port", "direction", "register", "paths"]:
        raise Unread(f"{path}: no register count or column line")
    if lines[-1] != "# end":
        raise Unread(f"{path}: ends before its last port")
    ports = {}
    for line_number, line in enumerate(lines[2:-1], 3):
        fields = line.split("\t")
        if len(fields) != 4 or fields[1] not in ("input", "output") or fields[2] not in ("yes", "no", "clock") \
                or not fields[3].isdigit():
            raise Unread(f"{path}:{line_number}: unparsed line {line!r}")
        ports[fields[0]] = {"direction": fields[1], "register": fields[2]}
    if not ports:
        raise Unread(f"{path}: no ports")
    return {"registers": int(head.group(1)), "unclocked": int(head.group(2)), "ports": ports}


def glob_match(pattern, name):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def read_sdc(path, bits):
    text = read_text(path).replace("\\\n", " ")
    variables, tags = {}, {}
    inputs = [name for name, direction in bits.items() if direction == "input"]
    outputs = [name for name, direction in bits.items() if direction == "output"]

    def ports_in(command):
        found = []
        for pattern in re.findall(r"\[get_ports\s+(\{[^}]*\}|[^\]\s]+)\s*\]", command):
            for item in pattern.strip("{}").split():
                found += [name for name in bits if glob_match(item, name) or glob_match(item, name.split("[")[0])]
        if "[all_inputs]" in command:
            found += inputs
        if "[all_outputs]" in command:
            found += outputs
        for variable in re.findall(r"\$(\w+)", command):
            found += variables.get(variable, [])
        return found

    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "set" and len(words) > 2 and re.match(r"\[(get_ports|all_inputs|all_outputs)\b", words[2]):
            variables[words[1]] = ports_in(line)
            continue
        if words[0] not in SDC_COMMANDS:
            continue
        tag = SDC_COMMANDS[words[0]]
        if words[0] == "set_case_analysis" and len(words) > 1:
            tag = f"case analysis {words[1]}"
        elif words[0] == "set_false_path" and ("-hold" in words or "-setup" in words):
            tag = "no hold check" if "-hold" in words else "no setup check"
        for name in ports_in(line):
            tags.setdefault(name, [])
            if tag not in tags[name]:
                tags[name].append(tag)
    return tags


def compress(names):
    buses = {}
    for name in names:
        base, index = bit_key(name)
        buses.setdefault(base, []).append(index)
    parts = []
    for base, indices in sorted(buses.items()):
        if indices == [-1]:
            parts.append(base)
            continue
        indices.sort()
        runs = [[indices[0], indices[0]]]
        for index in indices[1:]:
            if index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        parts.append(f"{base}[{','.join(str(low) if low == high else f'{high}:{low}' for low, high in runs)}]")
    return " ".join(parts)


# REPORT
def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("views")
    arguments.add_argument("netlist")
    arguments.add_argument("out")
    arguments.add_argument("--modes", default="func shift")
    arguments.add_argument("--ports", required=True, help="folder with ports.MODE.tsv for each mode")
    arguments = arguments.parse_args()
    global MODES
    MODES = tuple(arguments.modes.split())
    if not MODES:
        raise Unread("no modes given")
    views, out = arguments.views, arguments.out
    problems, notes, sections = [], [], []
    model_notes = {}
    files = []

    def problem(text):
        problems.append(text)
        print(f"PROBLEM {text}")

    def attempt(kind, path, reader, *extra):
        status = "read"
        try:
            result = reader(path, *extra)
        except Unread as error:
            problem(str(error))
            result, status = None, "missing" if not os.path.exists(path) else "not read"
        files.append((kind, os.path.relpath(path, views) if path.startswith(views) else path,
                      os.path.getsize(path) if os.path.exists(path) else "-", status))
        return result

    lef = attempt("abstract", os.path.join(views, f"{TOP}.lef"), read_lef)
    netlist = attempt("netlist", arguments.netlist, read_netlist)
    libraries, timings, sdc_tags = {}, {}, {}
    for mode in MODES:
        for corner in CORNERS:
            stem = f"{TOP}_{mode}_{corner}"
            libraries[mode, corner] = attempt("Liberty", os.path.join(views, f"{stem}.lib"), read_liberty)
            timings[mode, corner] = attempt("timing report", os.path.join(views, f"{stem}.timing.txt"), read_timing)
    for mode in MODES:
        sdc_tags[mode] = attempt("SDC", os.path.join(views, f"{mode}.sdc"), read_sdc,
                                 netlist["bits"] if netlist else {})
    register_ports = {mode: attempt("register ports", os.path.join(arguments.ports, f"ports.{mode}.tsv"), read_ports)
                      for mode in MODES}

    sections.append("FILES\n\n" + table(("view", "file", "bytes", "status"), files))

    # Abstract
    lef_signals, lef_supplies = {}, {}
    if lef:
        width, height = lef["size"]
        origin_x, origin_y = lef["origin"]
        outline = (-origin_x, -origin_y, width - origin_x, height - origin_y)
        edge_of = {}
        for name, pin in sorted(lef["pins"].items()):
            if not pin["shapes"]:
                problem(f"LEF pin {name} has no PORT shapes")
            if pin["direction"] is None:
                problem(f"LEF pin {name} has no DIRECTION")
            if pin["use"] in SUPPLY_USES:
                lef_supplies[name] = pin
                continue
            lef_signals[name] = pin
            edge_of[name], outside = pin_edges(pin["shapes"], outline)
            if outside:
                problem(f"LEF pin {name} has a shape outside the outline")
        layer_of = {name: "+".join(sorted({shape[0] for shape in pin["shapes"]})) or "none"
                    for name, pin in lef_signals.items()}
        edge_labels = list(EDGES) + sorted({edge for edge in edge_of.values() if edge not in EDGES})
        layers = sorted(set(layer_of.values()))
        layer_rows = [[layer] + [sum(1 for name in lef_signals if layer_of[name] == layer and edge_of[name] == edge)
                                 for edge in edge_labels] + [sum(1 for name in lef_signals if layer_of[name] == layer)]
                      for layer in layers]
        layer_rows.append(["all"] + [sum(1 for name in lef_signals if edge_of[name] == edge) for edge in edge_labels]
                          + [len(lef_signals)])
        direction_rows = [[direction.lower()] + [sum(1 for name, pin in lef_signals.items()
                                                     if pin["direction"] == direction and edge_of[name] == edge)
                                                 for edge in edge_labels]
                          for direction in sorted({pin["direction"] or "none" for pin in lef_signals.values()})]
        interfaces = sorted({interface(name) for name in lef_signals})
        interface_rows = [[prefix] + [sum(1 for name in lef_signals if interface(name) == prefix and edge_of[name] == edge)
                                      for edge in edge_labels] for prefix in interfaces]
        supply_rows = [[name, pin["use"].lower(), "+".join(sorted({shape[0] for shape in pin["shapes"]})),
                        len(pin["shapes"])] for name, pin in sorted(lef_supplies.items())]
        off_edge = sorted(name for name, edge in edge_of.items() if edge == "interior")
        text = [f"MACRO {TOP}: SIZE {width:g} BY {height:g} um, CLASS {lef['class'] or 'not given'}, "
                f"ORIGIN {origin_x:g} {origin_y:g}",
                f"{len(lef_signals)} signal pins, {len(lef_supplies)} supply pins "
                f"({', '.join(sorted(lef_supplies)) or 'none'})",
                f"obstructions on {', '.join(dict.fromkeys(lef['obstruction_layers'])) or 'no layer'}",
                "", "Signal pins by layer and edge", "",
                table(["layer"] + edge_labels + ["all"], layer_rows),
                "", "Signal pins by direction and edge", "",
                table(["direction"] + edge_labels, direction_rows),
                "", "Signal pins by interface and edge", "",
                table(["interface"] + edge_labels, interface_rows),
                "", "Supply pins", "", table(("pin", "use", "layers", "shapes"), supply_rows)]
        if off_edge:
            text += ["", f"{len(off_edge)} signal pins touch no edge: {', '.join(off_edge[:20])}"]
        if lef["other_macros"]:
            text += ["", f"other macros in the file, not read: {', '.join(lef['other_macros'])}"]
        if lef["ignored"]:
            text += ["", "statements read over: " + ", ".join(f"{key} {count}" for key, count in
                                                            sorted(lef["ignored"].items()))]
        sections.append("ABSTRACT\n\n" + "\n".join(text))
        unused = [name for name, pin in lef_signals.items() if pin["use"] not in (None, "SIGNAL", "CLOCK")]
        if unused:
            notes.append(f"LEF pins with USE other than SIGNAL or CLOCK, taken as signals: {', '.join(unused)}")
        print(f"LEF: SIZE {width:g} BY {height:g} um, {len(lef_signals)} signal and {len(lef_supplies)} supply pins, "
              + ", ".join(f"{edge} {sum(1 for e in edge_of.values() if e == edge)}" for edge in edge_labels))

    # Netlist against the abstract
    if netlist and lef:
        ports = {name: direction for name, direction in netlist["bits"].items() if name not in lef_supplies}
        missing = sorted(set(ports) - set(lef_signals), key=bit_key)
        extra = sorted(set(lef_signals) - set(ports), key=bit_key)
        turned = sorted((name for name in set(ports) & set(lef_signals)
                         if DIRECTIONS.get(lef_signals[name]["direction"]) != ports[name]), key=bit_key)
        for name in missing[:10]:
            problem(f"port {name} of the netlist has no LEF pin")
        for name in extra[:10]:
            problem(f"LEF pin {name} is no port of the netlist")
        for name in turned[:10]:
            problem(f"port {name} is {ports[name]} in the netlist, {lef_signals[name]['direction']} in the LEF")
        for label, names in (("ports without a LEF pin", missing), ("LEF pins that are no port", extra),
                             ("direction mismatches", turned)):
            if len(names) > 10:
                problem(f"{len(names)} {label} in all")
        supplies_in_netlist = sorted(set(netlist["bits"]) & set(lef_supplies))
        text = [f"netlist {arguments.netlist}: {netlist['ports']} ports ({netlist['buses']} buses), "
                f"{len(netlist['bits'])} bits",
                f"bits without a LEF pin: {len(missing)}",
                f"LEF signal pins that are no port: {len(extra)}",
                f"direction mismatches: {len(turned)}"]
        if supplies_in_netlist:
            text.append(f"supply ports of the netlist set aside: {', '.join(supplies_in_netlist)}")
        sections.append("NETLIST AGAINST ABSTRACT\n\n" + "\n".join(text))
        print(f"netlist: {len(netlist['bits'])} port bits, {len(missing)} without a LEF pin, "
              f"{len(extra)} LEF pins that are no port, {len(turned)} direction mismatches")

    # Liberty pin sets
    lef_all = set(lef_signals) | set(lef_supplies) if lef else None
    library_rows = []
    for (mode, corner), library in libraries.items():
        stem = f"{TOP}_{mode}_{corner}"
        if library is None:
            continue
        pins = library["pins"]
        if library["library"] != stem:
            problem(f"{stem}.lib names its library {library['library']}")
        missing = extra = turned = []
        if lef_all is not None:
            missing = sorted(lef_all - set(pins), key=bit_key)
            extra = sorted(set(pins) - lef_all, key=bit_key)
            for name in missing[:10]:
                problem(f"{stem}.lib has no pin {name} of the LEF")
            for name in extra[:10]:
                problem(f"{stem}.lib pin {name} is not in the LEF")
            if len(missing) + len(extra) > 20:
                problem(f"{stem}.lib differs from the LEF in {len(missing) + len(extra)} pins")
        if netlist:
            turned = sorted((name for name, direction in netlist["bits"].items()
                             if name in pins and name not in lef_supplies and pins[name]["direction"] != direction),
                            key=bit_key)
            for name in turned[:10]:
                problem(f"{stem}.lib pin {name} is {pins[name]['direction']}, {netlist['bits'][name]} in the netlist")
        plain_supplies = sorted(name for name in lef_supplies if name in pins and not pins[name]["supply"])
        if plain_supplies:
            model_notes.setdefault(f"{', '.join(plain_supplies)} are plain {pins[plain_supplies[0]]['direction']} "
                                   f"pins, not pg_pin groups", []).append(stem)
        for name, count in sorted(library["unterminated"].items()):
            model_notes.setdefault(f"{count} {name} attribute(s) end with a line break instead of ';'",
                                   []).append(stem)
        if library["ignored"]:
            model_notes.setdefault("groups read over: " + ", ".join(f"{key} {count}" for key, count in
                                                                    sorted(library["ignored"].items())),
                                   []).append(stem)
        clocks = sorted(name for name, pin in pins.items() if pin["clock"])
        library_rows.append([f"{stem}.lib", library["time_unit"], library["voltage"] or "-",
                             library["temperature"] or "-", len(pins),
                             sum(1 for pin in pins.values() if pin["direction"] == "input"),
                             sum(1 for pin in pins.values() if pin["direction"] == "output"),
                             " ".join(clocks) or "none",
                             library["arcs"]["setup_rising"] + library["arcs"]["setup_falling"],
                             library["arcs"]["hold_rising"] + library["arcs"]["hold_falling"],
                             library["arcs"]["rising_edge"] + library["arcs"]["falling_edge"],
                             sum(count for kind, count in library["arcs"].items() if kind.startswith("combinational")),
                             len(missing) + len(extra), len(turned)])
        print(f"{stem}.lib: {len(pins)} pins, clocks {' '.join(clocks) or 'none'}, "
              f"{sum(library['arcs'].values())} arcs, LEF pins missing {len(missing)}, pins not in the LEF {len(extra)}")
    if library_rows:
        sections.append("LIBERTY MODELS\n\n" + table(
            ("file", "time unit", "voltage", "temp", "pins", "inputs", "outputs", "clocks", "setup", "hold",
             "clock-to-out", "through", "pins off LEF", "direction off"), library_rows))

    # Clock insertion
    tree_rows = []
    for (mode, corner), library in libraries.items():
        if library is None:
            continue
        for name, pin in sorted(library["pins"].items()):
            tree = {arc["type"]: arc for arc in pin["arcs"] if arc["type"] in TREE_TYPES}
            if pin["clock"] or tree:
                tree_rows.append([f"{mode} {corner}", name,
                                  figure(min((arc["rise"] for arc in tree.values() if "rise" in arc), default=None)),
                                  figure(max((arc["rise"] for arc in tree.values() if "rise" in arc), default=None))])
    if tree_rows:
        sections.append("CLOCK PINS\n\nInsertion delay of the rising edge in the models (min and max clock tree "
                        "path, ps)\n\n" + table(("mode corner", "clock", "min", "max"), tree_rows))

    # Ports without arcs
    def worst(pin, prefix):
        values = [arc["worst"] for arc in pin["arcs"] if arc["type"].startswith(prefix)]
        return max(values) if values else None

    def related(pin, prefix):
        return " ".join(sorted({arc["related"] for arc in pin["arcs"] if arc["type"].startswith(prefix)}))

    supplies = set(lef_supplies)
    without = {}
    for mode in MODES:
        for corner in CORNERS:
            library = libraries[mode, corner]
            if library is None:
                continue
            for name, pin in library["pins"].items():
                if name in supplies or pin["supply"] or pin["clock"]:
                    continue
                if pin["direction"] == "input":
                    lacking = [kind for kind in ("setup", "hold") if worst(pin, kind) is None]
                elif pin["direction"] == "output":
                    lacking = ["clock-to-output"] if not any(arc["type"] in DELAY_TYPES for arc in pin["arcs"]) else []
                else:
                    lacking = []
                if lacking:
                    key = (mode, name, pin["direction"], " and ".join(lacking))
                    without.setdefault(key, []).append(corner)
    lines = []
    for mode in MODES:
        read = [corner for corner in CORNERS if libraries[mode, corner] is not None]
        if not read:
            lines += [f"{mode}: no model read", ""]
            print(f"{mode}: no model read, ports without arcs unknown")
            continue
        grouped = {}
        for (entry_mode, name, direction, lacking), corners in without.items():
            if entry_mode != mode:
                continue
            corner_text = "all" if corners == read else " ".join(corners)
            sdc = ", ".join(sdc_tags[mode].get(name, [])) if sdc_tags.get(mode) is not None else "SDC not read"
            grouped.setdefault((direction, lacking, corner_text, sdc or f"not named in {mode}.sdc"), []).append(name)
        rows = [[direction, lacking, compress(names), corner_text, sdc]
                for (direction, lacking, corner_text, sdc), names in sorted(grouped.items())]
        count = sum(len(names) for names in grouped.values())
        lines.append(f"{mode}: {count} ports without an arc in the models of {' '.join(read)}")
        if rows:
            lines += ["", table(("direction", "no arc for", "ports", "corners", "named in the SDC by"), rows)]
        lines.append("")
        print(f"{mode}: {count} non-clock ports lack a setup, hold or clock-to-output arc in some corner")
    sections.append("PORTS WITHOUT ARCS\n\nClock pins and supplies aside. Reported for the integrator, not "
                    "judged.\n\n" + "\n".join(lines).rstrip())

    # Ports that registers launch or capture, each with its arc in every model of the mode
    arc_rows, arc_lines = [], []
    for mode in MODES:
        found = register_ports[mode]
        if found is None:
            continue
        if netlist and set(found["ports"]) != set(netlist["bits"]):
            problem(f"{mode}: the port session lists {len(found['ports'])} ports, the netlist {len(netlist['bits'])}")
        if found["unclocked"]:
            problem(f"{mode}: {found['unclocked']} of {found['registers']} registers have no rising clock edge in the "
                    f"port session, so the ports that registers reach are unknown")
        wanted = {name: entry["direction"] for name, entry in found["ports"].items() if entry["register"] == "yes"}
        for corner in CORNERS:
            library = libraries[mode, corner]
            if library is None:
                continue
            missing = []
            for name, direction in sorted(wanted.items(), key=lambda item: bit_key(item[0])):
                pin = library["pins"].get(name)
                if pin is None:
                    missing.append(name)
                elif direction == "input":
                    kinds = {arc["type"].split("_")[0] for arc in pin["arcs"] if arc["type"] in CONSTRAINT_TYPES}
                    if not ({"setup", "recovery"} & kinds and {"hold", "removal"} & kinds):
                        missing.append(name)
                elif not any(arc["type"] in DELAY_TYPES for arc in pin["arcs"]):
                    missing.append(name)
            inputs = sum(1 for direction in wanted.values() if direction == "input")
            arc_rows.append([mode, corner, inputs, len(wanted) - inputs, len(wanted) - len(missing), len(missing),
                             compress(missing) if missing else "-"])
            if missing:
                problem(f"{mode} {corner}: {len(missing)} of {len(wanted)} ports that registers launch or capture have "
                        f"no arc in the model, first {', '.join(missing[:3])}")
        arc_lines.append(f"{mode}: {found['registers']} registers, {found['unclocked']} without a rising clock edge")
    sections.append("PORTS THAT REGISTERS LAUNCH OR CAPTURE\n\nFrom the hand-off netlist, SPEF and SDC of each mode at "
                    "TT. An input needs a setup and a hold (or recovery and removal) arc, an output a clock-to-output "
                    "arc.\n\n" + "\n".join(arc_lines) + "\n\n"
                    + table(("mode", "corner", "inputs", "outputs", "with arcs", "without", "ports without arcs"),
                            arc_rows))
    for mode, corner, inputs, outputs, with_arcs, without_arcs, _ in arc_rows:
        print(f"{mode} {corner}: {inputs + outputs} ports that registers launch or capture, {with_arcs} with arcs, "
              f"{without_arcs} without")

    # Sample ports
    reference = libraries["func", "ss"] or next((libraries["func", corner] for corner in CORNERS
                                                 if libraries["func", corner]), None)
    if reference:
        candidates = {}
        for name, pin in reference["pins"].items():
            if pin["direction"] == "input" and not pin["clock"] and worst(pin, "setup") is not None \
                    and worst(pin, "hold") is not None:
                candidates.setdefault(interface(name), []).append((name, pin))
        # Per interface the port with the worst setup, then the one with the worst hold
        # where that is another port.
        samples = []
        for rank in ("setup", "hold"):
            for prefix in sorted(candidates):
                choice = min(candidates[prefix], key=lambda item: (-worst(item[1], rank), bit_key(item[0])))[0]
                if choice not in samples and len(samples) < SAMPLE_LIMIT:
                    samples.append(choice)
        samples.sort(key=lambda name: (interface(name), bit_key(name)))
        for mode in MODES:
            rows = []
            for name in samples:
                row = [name]
                clocks = set()
                for kind in ("setup", "hold"):
                    for corner in CORNERS:
                        library = libraries[mode, corner]
                        pin = library["pins"].get(name) if library else None
                        row.append("unread" if library is None else figure(worst(pin, kind)) if pin else "no pin")
                        if pin and related(pin, kind):
                            clocks.add(related(pin, kind))
                rows.append(row[:1] + [" ".join(sorted(clocks)) or "-"] + row[1:])
            sections.append(f"SAMPLE PORTS, {mode.upper()}\n\nWorst setup and hold requirement in ps over rise and "
                            f"fall, per corner; '-' where the model has no such arc\n\n" + table(
                                ["port", "clock"] + [f"setup {corner}" for corner in CORNERS]
                                + [f"hold {corner}" for corner in CORNERS], rows))
        print(f"sample ports: {', '.join(samples) or 'none'}")

    # Block timing
    timing_rows = []
    for (mode, corner), timing in timings.items():
        if timing is None:
            continue
        row = [mode, corner]
        for kind in ("setup", "hold"):
            found = timing["worst"][kind]
            if found is None:
                row += ["no endpoints", "", ""]
            else:
                row += [f"{found['slack']:.2f}", found["group"], found["endpoint"]]
        timing_rows.append(row)
        print(f"{mode} {corner} timing: " + ", ".join(
            f"{kind} {'none' if timing['worst'][kind] is None else format(timing['worst'][kind]['slack'], '.2f')}"
            for kind in ("setup", "hold")))
    if timing_rows:
        sections.append("BLOCK TIMING\n\nWorst slack in the block's own reports (ps), three endpoints per path "
                        "group\n\n" + table(("mode", "corner", "setup slack", "group", "endpoint",
                                             "hold slack", "group", "endpoint"), timing_rows))

    for (mode, corner), timing in sorted(timings.items()):
        for warning in dict.fromkeys(timing["warnings"] if timing else []):
            notes.append(f"timing report {mode} {corner}: the timer warned: {warning}")

    for text, stems in model_notes.items():
        where = "every model" if len(stems) == len(libraries) else ", ".join(f"{stem}.lib" for stem in stems)
        notes.append(f"{where}: {text}")
    if notes:
        sections.append("NOTES\n\n" + "\n".join(f"- {note}" for note in notes))
        for note in notes:
            print(f"NOTE {note}")
    passed = not problems
    sections.append("VERDICT\n\n" + ("PASS" if passed else "FAIL\n\n" + "\n".join(f"- {text}" for text in problems)))
    with open(os.path.join(out, "report.txt"), "w") as handle:
        handle.write("\n\n\n".join(sections) + "\n")
    with open(os.path.join(out, "arcs.tsv"), "w") as handle:
        handle.write("mode\tcorner\tpin\tdirection\ttiming_type\trelated_pin\trise_ps\tfall_ps\tworst_ps\n")
        for (mode, corner), library in libraries.items():
            for name, pin in sorted((library or {"pins": {}})["pins"].items(), key=lambda item: bit_key(item[0])):
                for arc in pin["arcs"]:
                    handle.write(f"{mode}\t{corner}\t{name}\t{pin['direction']}\t{arc['type']}\t{arc['related']}\t"
                                 f"{figure(arc.get('rise'), 3)}\t{figure(arc.get('fall'), 3)}\t"
                                 f"{figure(arc['worst'], 3)}\n")
    summary = {"check": CHECK, "pass": passed, "views": views, "netlist": arguments.netlist,
               "files": [{"view": kind, "file": name, "status": status} for kind, name, _, status in files],
               "problems": problems, "notes": notes}
    if lef:
        summary["lef"] = {"size_um": list(lef["size"]), "signal_pins": len(lef_signals),
                          "supply_pins": sorted(lef_supplies)}
    if not passed:
        summary["reason"] = problems[0]
    with open(os.path.join(out, "result.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
    print(f"report in {os.path.join(out, 'report.txt')}")
    if not passed:
        more = f" (and {len(problems) - 1} more, see report.txt)" if len(problems) > 1 else ""
        print(f"CHECK FAIL {CHECK}: {problems[0]}{more}")
        sys.exit(1)
    print(f"CHECK PASS {CHECK}")


if __name__ == "__main__":
    try:
        main()
    except Unread as error:
        print(f"CHECK FAIL {CHECK}: {error}")
        sys.exit(1)
