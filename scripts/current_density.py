#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys


class CheckError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error.strerror}")


# TECHNOLOGY LEF

def limit_rule(statement):
    """A current density statement as a rule: a value, or a table over width (or cut area) and frequency."""
    words = statement.split()
    kind = words[0]
    body = words[2:]
    rule = {"frequencies": None, "widths": None, "values": None}
    if len(body) == 1:
        rule["values"] = [float(body[0])]
        return rule
    section = None
    for word in body:
        if word in ("FREQUENCY", "WIDTH", "CUTAREA", "TABLEENTRIES"):
            section = word
            rule[{"FREQUENCY": "frequencies", "WIDTH": "widths", "CUTAREA": "cutareas",
                  "TABLEENTRIES": "values"}[word]] = []
        elif section is None:
            raise CheckError(f"unparsed {kind} statement: {statement}")
        else:
            rule[{"FREQUENCY": "frequencies", "WIDTH": "widths", "CUTAREA": "cutareas",
                  "TABLEENTRIES": "values"}[section]].append(float(word))
    if "cutareas" in rule:
        raise CheckError(f"{kind} by cut area is not handled: {statement}")
    if not rule["values"]:
        raise CheckError(f"{kind} statement without values: {statement}")
    return rule


def lookup(values, keys, key):
    """Linear interpolation in a table row, held flat beyond its ends."""
    if key <= keys[0]:
        return values[0]
    for index in range(1, len(keys)):
        if key <= keys[index]:
            share = (key - keys[index - 1]) / (keys[index] - keys[index - 1])
            return values[index - 1] + share * (values[index] - values[index - 1])
    return values[-1]


def rule_value(rule, width=None, frequency=None):
    values = rule["values"]
    if len(values) == 1 and not rule["widths"] and not rule["frequencies"]:
        return values[0]
    widths = rule["widths"] or [0.0]
    frequencies = rule["frequencies"] or [0.0]
    if len(values) != len(widths) * len(frequencies):
        raise CheckError("current density table does not fit its widths and frequencies")
    rows = [values[index * len(widths):(index + 1) * len(widths)] for index in range(len(frequencies))]
    by_width = [lookup(row, widths, width or 0.0) if len(widths) > 1 else row[0] for row in rows]
    return lookup(by_width, frequencies, (frequency or 0.0) / 1e6) if len(frequencies) > 1 else by_width[0]


def read_technology(path):
    text = read_text(path)
    layers = {}
    order = []
    temperatures = set()
    current = None
    lines = text.split("\n")
    index = 0
    vias = {}
    while index < len(lines):
        line = lines[index]
        code = line.split("#")[0].strip()
        comment = line.split("#", 1)[1] if "#" in line else ""
        match = re.match(r"LAYER (\S+)$", code)
        if match and current is None:
            current = {"name": match.group(1), "type": None, "width": None, "dc": None, "rms": None}
            index += 1
            continue
        if current is not None:
            if code == f"END {current['name']}":
                layers[current["name"]] = current
                order.append(current["name"])
                current = None
            elif code.startswith("TYPE "):
                current["type"] = code.split()[1]
            elif code.startswith("WIDTH ") and current["width"] is None:
                current["width"] = float(code.split()[1])
            elif code.startswith("DCCURRENTDENSITY") or code.startswith("ACCURRENTDENSITY"):
                statement = code
                while not statement.rstrip().endswith(";") or statement.count(";") < statement_parts(statement):
                    index += 1
                    if index >= len(lines):
                        raise CheckError(f"unterminated statement in {path}: {code}")
                    statement += " " + lines[index].split("#")[0].strip()
                    comment += lines[index].split("#", 1)[1] if "#" in lines[index] else ""
                statement = statement.replace(";", " ").strip()
                kind = statement.split()[1]
                if code.startswith("DC") and kind == "AVERAGE":
                    current["dc"] = limit_rule(statement)
                elif code.startswith("AC") and kind == "RMS":
                    current["rms"] = limit_rule(statement)
                found = re.search(r"(\d+)\s*o?C\b", comment)
                if found:
                    temperatures.add(int(found.group(1)))
            index += 1
            continue
        match = re.match(r"VIA (\S+)", code)
        if match and not code.startswith("VIARULE"):
            name = match.group(1)
            cuts = {}
            layer = None
            index += 1
            while index < len(lines) and lines[index].split("#")[0].strip() != f"END {name}":
                inner = lines[index].split("#")[0].strip()
                if inner.startswith("LAYER "):
                    layer = inner.split()[1]
                    cuts.setdefault(layer, 0)
                elif inner.startswith("RECT ") and layer is not None:
                    cuts[layer] += 1
                index += 1
            vias[name] = cuts
        index += 1
    for via, counts in vias.items():
        cut_layers = [layer for layer in counts if layers.get(layer, {}).get("type") == "CUT"]
        if len(cut_layers) != 1:
            raise CheckError(f"via {via} of the technology LEF has no single cut layer")
        vias[via] = {"cut": cut_layers[0], "cuts": counts[cut_layers[0]]}
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    between = {}
    for name in order:
        if layers[name]["type"] != "CUT":
            continue
        position = order.index(name)
        below = [layer for layer in order[:position] if layers[layer]["type"] == "ROUTING"]
        above = [layer for layer in order[position + 1:] if layers[layer]["type"] == "ROUTING"]
        if below and above:
            between[(below[-1], above[0])] = name
    return {"layers": layers, "routing": routing, "between": between, "vias": vias,
            "temperatures": sorted(temperatures)}


def statement_parts(statement):
    """A table statement ends after its TABLEENTRIES, a value statement after its value."""
    return 1 + statement.count("FREQUENCY") + statement.count("WIDTH") + statement.count("CUTAREA")


def macro_lefs(script):
    """The LEF files that sign-off read the layout with."""
    for line in read_text(script).split("\n"):
        if line.startswith("set ::so::lefs "):
            return re.findall(r'"([^"]+)"', line)
    raise CheckError(f"{script}: no list of LEF files")


def read_macros(paths):
    """Supply pin shapes of the hardened blocks and SRAMs, in um from each macro's origin."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        for line in read_text(path).split("\n"):
            words = line.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"name": words[1], "block": False, "size": None, "pins": {}}
                pin = None
            elif macro is None:
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == macro["name"]:
                if macro["block"]:
                    if macro["size"] is None:
                        raise CheckError(f"{path}: macro {macro['name']} has no SIZE")
                    macros[macro["name"]] = macro
                macro = None
            elif words[0] == "CLASS" and pin is None:
                macro["block"] = words[1] == "BLOCK"
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"name": words[1], "supply": False, "shapes": []}
            elif pin is not None and words[0] == "USE":
                pin["supply"] = words[1] in ("POWER", "GROUND")
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
                pin["shapes"].append((layer, tuple(numbers)))
            elif pin is not None and words[0] == "POLYGON" and pin["supply"]:
                raise CheckError(f"{path}: supply pin {pin['name']} of {macro['name']} has a polygon")
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin["name"]:
                if pin["supply"]:
                    macro["pins"][pin["name"]] = pin["shapes"]
                pin = None
    return macros


def place(box, origin, orientation, size):
    """A macro's shape in the layout, for the orientations without rotation."""
    x1, y1, x2, y2 = box
    width, height = size
    if orientation == "N":
        moved = (x1, y1, x2, y2)
    elif orientation == "S":
        moved = (width - x2, height - y2, width - x1, height - y1)
    elif orientation == "FN":
        moved = (width - x2, y1, width - x1, y2)
    elif orientation == "FS":
        moved = (x1, height - y2, x2, height - y1)
    else:
        raise CheckError(f"macro orientation {orientation} is not handled")
    return (moved[0] + origin[0], moved[1] + origin[1], moved[2] + origin[0], moved[3] + origin[1])


# DEF

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")


def transform(box, origin, orientation):
    x1, y1, x2, y2 = box
    corners = [(x1, y1), (x2, y2)]
    moved = []
    for x, y in corners:
        if orientation == "N":
            point = (x, y)
        elif orientation == "S":
            point = (-x, -y)
        elif orientation == "E":
            point = (-y, x)
        elif orientation == "W":
            point = (y, -x)
        elif orientation == "FN":
            point = (-x, y)
        elif orientation == "FS":
            point = (x, -y)
        elif orientation == "FE":
            point = (y, x)
        elif orientation == "FW":
            point = (-y, -x)
        else:
            raise CheckError(f"unknown orientation {orientation}")
        moved.append((point[0] + origin[0], point[1] + origin[1]))
    (ax, ay), (bx, by) = moved
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


class Layout:
    def __init__(self, path, technology, nets_wanted, supplies, macros):
        self.path = path
        self.technology = technology
        self.macros = macros
        self.units = None
        self.vias = {}
        self.rules = {}
        self.shapes = {net: {} for net in supplies}
        self.special_vias = {net: {} for net in supplies}
        self.routes = {}
        self.placed = []
        self.supply_pins = {net: [] for net in supplies}
        self.macro_shapes = 0
        self.read(nets_wanted, supplies)
        self.add_macro_pins()

    def add_macro_pins(self):
        for name, master, origin, orientation in self.placed:
            macro = self.macros[master]
            size = macro["size"]
            for net, connections in self.supply_pins.items():
                for instance, pin in connections:
                    if instance not in ("*", name) or pin not in macro["pins"]:
                        continue
                    for layer, box in macro["pins"][pin]:
                        moved = place(box, (origin[0] / self.units, origin[1] / self.units), orientation, size)
                        self.add_shape(net, layer, tuple(round(value * self.units) for value in moved))
                        self.macro_shapes += 1

    def via_cuts(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.technology["vias"]:
            return self.technology["vias"][name]
        raise CheckError(f"{self.path}: via {name} is defined neither in the DEF nor in the technology LEF")

    def read(self, nets_wanted, supplies):
        section = None
        statement = []
        try:
            handle = open(self.path)
        except OSError as error:
            raise CheckError(f"cannot read {self.path}: {error.strerror}")
        with handle:
            for line in handle:
                stripped = line.strip()
                if section is None:
                    if stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = int(stripped.split()[3])
                    for name in ("VIAS", "NONDEFAULTRULES", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                        if re.match(rf"{name} \d+ ;", stripped):
                            section = name
                            statement = []
                    continue
                if stripped.startswith(f"END {section}"):
                    section = None
                    continue
                if section == "NETS" and stripped.startswith("- "):
                    name = stripped.split()[1].replace("\\", "")
                    if name not in nets_wanted:
                        statement = None
                        if stripped.endswith(";"):
                            statement = []
                        continue
                    statement = []
                if statement is None:
                    if stripped.endswith(";"):
                        statement = []
                    continue
                statement.append(stripped)
                if stripped.endswith(";"):
                    self.take(section, " ".join(statement), supplies)
                    statement = []
        if self.units is None:
            raise CheckError(f"{self.path}: no UNITS DISTANCE MICRONS")

    def take(self, section, text, supplies):
        if section == "VIAS":
            self.take_via(text)
        elif section == "NONDEFAULTRULES":
            name = text.split()[1]
            self.rules[name] = {match.group(1): int(match.group(2)) / self.units
                                for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)", text)}
        elif section == "COMPONENTS":
            words = text.split()
            if words[2] in self.macros:
                placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not placed:
                    raise CheckError(f"{self.path}: macro {words[1]} is not placed")
                self.placed.append((words[1].replace("\\", ""), words[2],
                                    (int(placed.group(1)), int(placed.group(2))), placed.group(3)))
        elif section == "PINS":
            self.take_pin(text, supplies)
        elif section == "SPECIALNETS":
            self.take_special(text, supplies)
        elif section == "NETS":
            self.take_net(text)

    def take_via(self, text):
        words = text.replace(";", " ").split()
        name = words[1]
        if "+ VIARULE" in text:
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
            rows = re.search(r"\+ ROWCOL (\d+) (\d+)", text)
            if not layers:
                raise CheckError(f"{self.path}: unparsed via {name}")
            count = int(rows.group(1)) * int(rows.group(2)) if rows else 1
            self.vias[name] = {"cut": layers.group(2), "cuts": count}
            return
        counts = {}
        for match in re.finditer(r"\+ RECT (\S+)(?: \+ MASK \d+)? \(", text):
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
        cut_layers = [layer for layer in counts if self.technology["layers"].get(layer, {}).get("type") == "CUT"]
        if len(cut_layers) != 1:
            raise CheckError(f"{self.path}: unparsed via {name}")
        self.vias[name] = {"cut": cut_layers[0], "cuts": counts[cut_layers[0]]}

    def add_shape(self, net, layer, box):
        self.shapes[net].setdefault(layer, []).append(box)

    def take_pin(self, text, supplies):
        net = re.search(r"\+ NET (\S+)", text)
        if not net or net.group(1) not in supplies:
            return
        for port in text.split("+ PORT")[1:] if "+ PORT" in text else [text]:
            placed = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not placed:
                raise CheckError(f"{self.path}: supply pin of {net.group(1)} without a place")
            origin = (int(placed.group(1)), int(placed.group(2)))
            for match in re.finditer(r"\+ LAYER (\S+)(?: MASK \d+)?(?: SPACING \d+| DESIGNRULEWIDTH \d+)? "
                                     r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                box = transform(tuple(int(match.group(index)) for index in range(2, 6)), origin, placed.group(3))
                self.add_shape(net.group(1), match.group(1), box)

    def take_special(self, text, supplies):
        net = text.split()[1]
        if net not in supplies:
            return
        header = text.split(" + ")[0]
        self.supply_pins[net] = [(instance.replace("\\", ""), pin)
                                 for instance, pin in re.findall(r"\( (\S+) (\S+) \)", header) if instance != "PIN"]
        pieces = re.split(r"\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)\s|\bNEW\s", text)
        for piece in pieces[1:]:
            piece = piece.strip().rstrip(";").strip()
            words = piece.split()
            layer = words[0]
            if piece.startswith(f"{layer} ") and words[1].isdigit():
                width = int(words[1])
                rest = piece
                for option in re.findall(r"\+ (?:SHAPE|MASK|STYLE) \S+", piece):
                    rest = rest.replace(option, " ")
                points = [(match.group(1), match.group(2)) for match in POINT.finditer(rest)]
                tail = POINT.sub(" ", rest).split()[2:]
                if "+ RECT" in piece or "+ POLYGON" in piece:
                    raise CheckError(f"{self.path}: unparsed special wiring of {net}: {piece[:80]}")
                absolute = []
                for x, y in points:
                    last = absolute[-1] if absolute else (None, None)
                    absolute.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                if tail:
                    if len(tail) != 1 or len(absolute) != 1:
                        raise CheckError(f"{self.path}: unparsed special wiring of {net}: {piece[:80]}")
                    self.add_special_via(net, tail[0], absolute[0])
                    continue
                for (ax, ay), (bx, by) in zip(absolute, absolute[1:]):
                    half = width // 2
                    self.add_shape(net, layer, (min(ax, bx) - half, min(ay, by) - half,
                                                max(ax, bx) + half, max(ay, by) + half))
            else:
                raise CheckError(f"{self.path}: unparsed special wiring of {net}: {piece[:80]}")

    def add_special_via(self, net, name, point):
        via = self.via_cuts(name)
        self.special_vias[net].setdefault(via["cut"], []).append((point, name, via["cuts"]))

    def take_net(self, text):
        name = text.split()[1].replace("\\", "")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        widths = self.rules.get(rule.group(1), {}) if rule else {}
        if rule and rule.group(1) not in self.rules:
            raise CheckError(f"{self.path}: net {name} names an unknown rule {rule.group(1)}")
        wires = []
        vias = []
        routed = re.split(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\s|\bNEW\s", text)
        for piece in routed[1:]:
            piece = re.split(r"\s\+ (?!MASK)", " " + piece)[0].strip().rstrip(";").strip()
            words = piece.split()
            layer = words[0]
            taper = len(words) > 1 and words[1] in ("TAPER", "TAPERRULE")
            if taper and words[1] == "TAPERRULE":
                raise CheckError(f"{self.path}: net {name} has a TAPERRULE")
            if layer not in self.technology["layers"]:
                raise CheckError(f"{self.path}: net {name} is routed on an unknown layer {layer}")
            width = self.technology["layers"][layer]["width"] if taper or layer not in widths else widths[layer]
            if " RECT " in f" {piece} ":
                continue
            tokens = re.findall(r"\([^)]*\)|\S+", piece)[1:]
            current = layer
            last = None
            for token in tokens:
                if token in ("TAPER", "VIRTUAL", "STYLE") or token.isdigit():
                    continue
                if token == "MASK":
                    continue
                if token.startswith("("):
                    match = POINT.fullmatch(token)
                    if not match:
                        raise CheckError(f"{self.path}: net {name}: unparsed point {token}")
                    x = last[0] if match.group(1) == "*" else int(match.group(1))
                    y = last[1] if match.group(2) == "*" else int(match.group(2))
                    if last is not None and last != (x, y):
                        wires.append((current, width, last, (x, y)))
                    last = (x, y)
                    continue
                if last is None:
                    raise CheckError(f"{self.path}: net {name}: via {token} without a point")
                via = self.via_cuts(token)
                vias.append((via["cut"], via["cuts"], last, token))
                other = [layer_name for layer_name, cut in self.technology["between"].items() if cut == via["cut"]]
                if not other:
                    raise CheckError(f"{self.path}: net {name}: via {token} joins no two routing layers")
                below, above = other[0]
                current = above if current == below else below
                width = self.technology["layers"][current]["width"] if taper or current not in widths else widths[current]
        self.routes[name] = {"wires": wires, "vias": vias}


# SUPPLY CURRENTS

def containing(shapes, a, b, tolerance):
    """The widest drawn shape that holds a segment from a to b, with its width across the segment."""
    best = None
    horizontal = abs(a[1] - b[1]) <= tolerance
    for box in shapes:
        x1, y1, x2, y2 = box
        if all(x1 - tolerance <= point[0] <= x2 + tolerance and y1 - tolerance <= point[1] <= y2 + tolerance
               for point in (a, b)):
            if a == b:
                width = min(x2 - x1, y2 - y1)
            else:
                width = (y2 - y1) if horizontal else (x2 - x1)
            if best is None or width > best[0]:
                best = (width, box)
    return best


class Grid:
    """Shapes of one layer in buckets, so that a segment looks only at the shapes near it."""

    def __init__(self, boxes, step):
        self.step = step
        self.buckets = {}
        for box in boxes:
            for column in range(int(box[0] // step), int(box[2] // step) + 1):
                for row in range(int(box[1] // step), int(box[3] // step) + 1):
                    self.buckets.setdefault((column, row), []).append(box)

    def near(self, point):
        return self.buckets.get((int(point[0] // self.step), int(point[1] // self.step)), [])


def supply_check(layout, technology, net, current_file):
    units = layout.units
    tolerance = 1
    grids = {layer: Grid(boxes, 20 * units) for layer, boxes in layout.shapes[net].items()}
    via_grids = {}
    for cut, entries in layout.special_vias[net].items():
        grid = {}
        for entry in entries:
            grid.setdefault((entry[0][0] // (5 * units), entry[0][1] // (5 * units)), []).append(entry)
        via_grids[cut] = grid
    text = read_text(current_file)
    rows = text.strip().split("\n")
    header = "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
    if not rows or rows[0].strip() != header:
        raise CheckError(f"{current_file}: unexpected header {rows[0][:80] if rows else '(empty)'}")
    wires = []
    via_currents = {}
    unmatched = []
    ambiguous = 0
    for number, row in enumerate(rows[1:], start=2):
        fields = row.strip().split(",")
        try:
            layer_a, xa, ya, layer_b, xb, yb, amps = fields
            a = (round(float(xa) * units), round(float(ya) * units))
            b = (round(float(xb) * units), round(float(yb) * units))
            amps = abs(float(amps))
        except ValueError:
            raise CheckError(f"{current_file}:{number}: unparsed line: {row[:80]}")
        if layer_a == layer_b:
            if layer_a not in technology["layers"]:
                raise CheckError(f"{current_file}:{number}: unknown layer {layer_a}")
            candidates = grids[layer_a].near(a) if layer_a in grids else []
            found = containing(candidates, a, b, tolerance)
            if found is None:
                unmatched.append(f"{current_file}:{number}: {layer_a} segment ({xa}, {ya}) to ({xb}, {yb}) "
                                 f"lies on no drawn shape of {net}")
                continue
            wires.append((layer_a, found[0] / units, a, b, amps))
            continue
        pair = tuple(sorted((layer_a, layer_b), key=technology["routing"].index)) \
            if layer_a in technology["routing"] and layer_b in technology["routing"] else None
        cut = technology["between"].get(pair) if pair else None
        if cut is None:
            raise CheckError(f"{current_file}:{number}: no cut layer between {layer_a} and {layer_b}")
        # The solver's two nodes of a via need not sit on its centre: the via lies in the box they span.
        low = (min(a[0], b[0]) - tolerance, min(a[1], b[1]) - tolerance)
        high = (max(a[0], b[0]) + tolerance, max(a[1], b[1]) + tolerance)
        inside = []
        for column in range(low[0] // (5 * units) - 1, high[0] // (5 * units) + 2):
            for grid_row in range(low[1] // (5 * units) - 1, high[1] // (5 * units) + 2):
                for entry in via_grids.get(cut, {}).get((column, grid_row), []):
                    x, y = entry[0]
                    if low[0] <= x <= high[0] and low[1] <= y <= high[1]:
                        distance = abs(x - a[0]) + abs(y - a[1]) + abs(x - b[0]) + abs(y - b[1])
                        inside.append((distance, entry))
        if len(inside) > 1:
            ambiguous += 1
        match = min(inside)[1] if inside else None
        if match is None:
            unmatched.append(f"{current_file}:{number}: {cut} between ({xa}, {ya}) and ({xb}, {yb}) "
                             f"meets no drawn via of {net}")
            continue
        key = (cut, match[0])
        total = via_currents.get(key, (match, 0.0))
        via_currents[key] = (match, total[1] + amps)
    return wires, via_currents, unmatched, ambiguous, len(rows) - 1


# SIGNAL AND CLOCK NETS

def read_tables(paths):
    """The power and net tables of current_density_nets.tcl, merged by corner."""
    corners = {}
    for path in paths:
        corner = None
        for number, line in enumerate(read_text(path).rstrip("\n").split("\n"), start=1):
            fields = line.split("\t")
            try:
                if fields[0] == "corner" and corner is None:
                    name = fields[1]
                    match = re.search(r"_(\d+)v(\d+)$", name)
                    if not match:
                        raise CheckError(f"{path}: no supply voltage in the corner name {name}")
                    corner = corners.setdefault(name, {"corner": name, "period": None, "power": None, "nets": {},
                                                       "volts": float(f"{match.group(1)}.{match.group(2)}"),
                                                       "sources": []})
                    if f"{fields[3]} with {fields[4]}" not in corner["sources"]:
                        corner["sources"].append(f"{fields[3]} with {fields[4]}")
                elif corner is None:
                    raise ValueError
                elif fields[0] == "power":
                    corner["power"] = (float(fields[1]), float(fields[2]))
                elif fields[0] == "period":
                    corner["period"] = float(fields[1]) * 1e-9
                elif fields[0] == "net":
                    name, kind, instance, cell, pin, rate, gated, load, pins, slew = fields[1:]
                    net = {"kind": kind, "driver": f"{instance}/{pin}" if instance != "-" else pin, "cell": cell,
                           "rate": None if rate == "-" else float(rate), "gated": gated == "1",
                           "load": float(load), "pin_load": float(pins), "slew": float(slew) * 1e-9, "pins": []}
                    corner["nets"][name.replace("\\", "")] = net
                elif fields[0] == "pin":
                    pin, driver, x1, y1, x2, y2, load = fields[1:]
                    net["pins"].append({"name": pin, "driver": driver == "1",
                                        "box": (int(x1), int(y1), int(x2), int(y2)),
                                        "load": None if load == "-" else float(load)})
                else:
                    raise ValueError
            except (ValueError, IndexError):
                raise CheckError(f"{path}:{number}: unparsed line: {line[:80]}")
    for corner in corners.values():
        if corner["power"] is None or corner["period"] is None:
            raise CheckError(f"the tables of {corner['corner']} lack its power or its nets")
    return corners


IDLE_SHARE = 0.01
IDLE_EDGES = 1.0


def net_currents(net, corner):
    """Average and RMS current of a net's whole load at one corner."""
    charge = net["load"] * corner["volts"]
    if net["kind"] == "clock":
        edges = 2.0 / corner["period"]
    else:
        if net["rate"] is None:
            return None
        # A net that the workload leaves nearly idle (map builds and BIST) is taken at one edge a
        # cycle, the most that a register's output gives.
        edges = net["rate"]
        if edges < IDLE_SHARE / corner["period"]:
            edges = IDLE_EDGES / corner["period"]
    average = charge * edges
    if edges == 0.0:
        return 0.0, 0.0, 0.0
    frequency = edges / 2.0
    # Each edge moves the charge in a triangular pulse as wide as the routed slew, so the RMS over
    # the average is sqrt(4 / (3 edges t)), which is sqrt(2 / (3 f t)) for a clock.
    rms = charge * math.sqrt(4.0 * edges / (3.0 * net["slew"]))
    return average, rms, frequency


def downstream_loads(route, net, technology):
    """The load below each wire and via of a routed net, from its tree rooted at the driver.

    The net's wire capacitance is spread over its wires by length. Returns None where the pins cannot
    be placed on the route or the route does not reach them all, and the whole load is taken then."""
    below_above = {cut: pair for pair, cut in technology["between"].items()}
    points = {}
    for layer, width, a, b in route["wires"]:
        points.setdefault(layer, set()).update((a, b))
    for cut, cuts, point, name in route["vias"]:
        for layer in below_above[cut]:
            points.setdefault(layer, set()).add(point)
    edges = {}

    def connect(node_a, node_b, item, length):
        edges.setdefault(node_a, []).append((node_b, item, length))
        edges.setdefault(node_b, []).append((node_a, item, length))

    total_length = 0.0
    for index, (layer, width, a, b) in enumerate(route["wires"]):
        if a[0] == b[0]:
            inner = sorted(point for point in points[layer]
                           if point[0] == a[0] and min(a[1], b[1]) <= point[1] <= max(a[1], b[1]))
        elif a[1] == b[1]:
            inner = sorted(point for point in points[layer]
                           if point[1] == a[1] and min(a[0], b[0]) <= point[0] <= max(a[0], b[0]))
        else:
            return None
        for start, end in zip(inner, inner[1:]):
            length = abs(end[0] - start[0]) + abs(end[1] - start[1])
            connect((layer, start), (layer, end), ("wire", index), length)
            total_length += length
    for index, (cut, cuts, point, name) in enumerate(route["vias"]):
        below, above = below_above[cut]
        connect((below, point), (above, point), ("via", index), 0)
    if not edges or total_length == 0.0:
        return None

    # PINS ON THE ROUTE
    component = {}
    for start in edges:
        if start in component:
            continue
        component[start] = start
        stack = [start]
        while stack:
            node = stack.pop()
            for other, item, length in edges[node]:
                if other not in component:
                    component[other] = start
                    stack.append(other)
    loads = {}
    ports = [pin for pin in net["pins"] if pin["load"] is None]
    known = sum(pin["load"] for pin in net["pins"] if pin["load"] is not None)
    root = None
    for pin in net["pins"]:
        x1, y1, x2, y2 = pin["box"]
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        inside = [node for node in edges if x1 <= node[1][0] <= x2 and y1 <= node[1][1] <= y2]
        if not inside:
            return None
        # A cell's pin is reached on its lowest layer, below the via that lands on it. Pieces of the
        # route that meet only on the pin's own metal are joined there.
        inside.sort(key=lambda node: (technology["routing"].index(node[0]),
                                      abs(node[1][0] - centre[0]) + abs(node[1][1] - centre[1])))
        node = inside[0]
        joined = {component[node]}
        for other in inside[1:]:
            if component[other] not in joined:
                joined.add(component[other])
                connect(node, other, None, 0)
        load = pin["load"] if pin["load"] is not None else max(net["pin_load"] - known, 0.0) / len(ports)
        loads[node] = loads.get(node, 0.0) + load
        if pin["driver"]:
            root = node
    if root is None:
        return None

    # TREE FROM THE DRIVER
    per_length = max(net["load"] - net["pin_load"], 0.0) / total_length
    parent = {root: None}
    order = [root]
    for node in order:
        for other, item, length in edges[node]:
            if other not in parent:
                parent[other] = (node, item, length)
                order.append(other)
    if len(parent) != len(edges):
        return None
    below = {node: loads.get(node, 0.0) for node in order}
    wires = [0.0] * len(route["wires"])
    vias = [0.0] * len(route["vias"])
    for node in reversed(order[1:]):
        upper, item, length = parent[node]
        load = below[node] + per_length * length
        below[upper] += load
        if item is None:
            continue
        kind, index = item
        if kind == "wire":
            wires[index] = max(wires[index], load)
        else:
            vias[index] = max(vias[index], load)
    return wires, vias


# REPORT

class Worst:
    def __init__(self):
        self.layers = {}

    def add(self, layer, ratio, where, amps, limit):
        entry = self.layers.setdefault(layer, {"ratio": -1.0, "over": 0, "count": 0})
        entry["count"] += 1
        if ratio > 1.0:
            entry["over"] += 1
        if ratio > entry["ratio"]:
            entry.update(ratio=ratio, where=where, amps=amps, limit=limit)


def table(worst, order, heading):
    lines = [heading, f"  {'layer':<6} {'items':>7} {'over':>5} {'worst':>7} {'current':>11} {'limit':>11}  where"]
    for layer in sorted(worst.layers, key=order):
        entry = worst.layers[layer]
        lines.append(f"  {layer:<6} {entry['count']:>7} {entry['over']:>5} {entry['ratio']:>7.3f} "
                     f"{entry['amps'] * 1e3:>8.4f} mA {entry['limit'] * 1e3:>8.4f} mA  {entry['where']}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Current density of supply, clock and strong signal wires")
    parser.add_argument("--level", required=True)
    parser.add_argument("--signoff", required=True, help="the level's sign-off folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--currents", help="the folder of the supply current files (default: the sign-off folder's ir)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--tables", nargs="+", required=True, help="power and net tables of current_density_nets.tcl")
    parser.add_argument("--power-corner", default="tt_025C_1v80", help="the corner of sign-off's power run")
    parser.add_argument("--fast-corner", default="ff_n40C_1v95")
    parser.add_argument("--supplies", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--report", required=True)
    parser.add_argument("--show", nargs="*", default=[], help="patterns of clock nets whose figures the report prints")
    arguments = parser.parse_args()

    lines = []
    failures = []
    try:
        technology = read_technology(arguments.tech_lef)
        corners = read_tables(arguments.tables)
        for name in (arguments.power_corner, arguments.fast_corner):
            if name not in corners:
                raise CheckError(f"no net table of {name}")
        signal_nets = set()
        for corner in corners.values():
            signal_nets.update(corner["nets"])
        lefs = macro_lefs(os.path.join(arguments.signoff, "layout", "export.tcl"))
        macros = read_macros(lefs)
        layout = Layout(arguments.def_file, technology, signal_nets, set(arguments.supplies), macros)

        # POWER RATIO
        typical = corners[arguments.power_corner]["power"]
        fast = corners[arguments.fast_corner]["power"]
        table_watts = 0.0
        table_cells = 0.0
        instances = os.path.join(arguments.signoff, "power", "instances.tsv")
        for number, row in enumerate(read_text(instances).rstrip("\n").split("\n")[1:], start=2):
            try:
                fields = row.split("\t")
                table_watts += float(fields[5])
                if fields[1].startswith("sky130_fd_sc_hd__"):
                    table_cells += float(fields[5])
            except (ValueError, IndexError):
                raise CheckError(f"{instances}:{number}: unparsed line: {row[:80]}")
        if abs(typical[1] - table_cells) > 0.005 * table_cells:
            raise CheckError(f"the standard cells' power at {arguments.power_corner} ({typical[1] * 1e3:.3f} mW) "
                             f"differs from sign-off's instance table ({table_cells * 1e3:.3f} mW)")
        if typical[1] <= 0.0:
            raise CheckError("no standard-cell power at the typical corner")
        scale = fast[1] / typical[1]
        lines.append(f"current density of {arguments.level}")
        for corner in sorted(corners.values(), key=lambda item: item["corner"]):
            lines.append(f"{corner['corner']}: {', '.join(corner['sources'])}")
        lines.append(f"limits: {arguments.tech_lef} at {', '.join(f'{t} C' for t in technology['temperatures'])}")
        lines.append(f"supply shapes: the DEF's special wiring and pins, and {layout.macro_shapes} pin shapes of "
                     f"{len(layout.placed)} placed blocks "
                     f"({', '.join(sorted({master for _, master, _, _ in layout.placed})) or 'none'})")
        lines.append(f"power: sign-off's table {table_watts * 1e3:.3f} mW at {arguments.power_corner}, "
                     f"standard cells {table_cells * 1e3:.3f} mW there ({typical[1] * 1e3:.3f} mW here) and "
                     f"{fast[1] * 1e3:.3f} mW at "
                     f"{arguments.fast_corner}, so supply currents are also judged at {scale:.3f} times the workload's")
        lines.append("")

        # SUPPLY WIRES AND VIAS
        worst_supply = {"workload": Worst(), f"x{scale:.3f}": Worst()}
        unmatched_all = []
        over_list = []
        for net in arguments.supplies:
            path = os.path.join(arguments.currents or os.path.join(arguments.signoff, "ir"), f"{net}.current.csv")
            wires, vias, unmatched, ambiguous, rows = supply_check(layout, technology, net, path)
            unmatched_all.extend(unmatched)
            lines.append(f"{net}: {rows} rows of {path}, {len(wires)} wire segments, {len(vias)} vias "
                         f"({ambiguous} rows between two or more vias, given to the nearest), {len(unmatched)} unmatched")
            for layer, width, a, b, amps in wires:
                if technology["layers"][layer]["dc"] is None:
                    raise CheckError(f"{path}: {layer} carries supply current and has no DCCURRENTDENSITY AVERAGE")
                limit = rule_value(technology["layers"][layer]["dc"], width) * 1e-3 * width
                where = (f"{net} segment ({a[0] / layout.units:.2f}, {a[1] / layout.units:.2f}) to "
                         f"({b[0] / layout.units:.2f}, {b[1] / layout.units:.2f}) width {width:.3f} um")
                for label, factor in (("workload", 1.0), (f"x{scale:.3f}", scale)):
                    worst_supply[label].add(layer, amps * factor / limit, where, amps * factor, limit)
            for (cut, point), (entry, amps) in vias.items():
                if technology["layers"][cut]["dc"] is None:
                    raise CheckError(f"{path}: {cut} carries supply current and has no DCCURRENTDENSITY AVERAGE")
                per_cut = rule_value(technology["layers"][cut]["dc"]) * 1e-3
                limit = per_cut * entry[2]
                where = (f"{net} via {entry[1]} at ({point[0] / layout.units:.2f}, {point[1] / layout.units:.2f}) "
                         f"{entry[2]} cut{'s' if entry[2] > 1 else ''}")
                for label, factor in (("workload", 1.0), (f"x{scale:.3f}", scale)):
                    worst_supply[label].add(cut, amps * factor / limit, where, amps * factor, limit)
                if amps * scale > limit:
                    over_list.append((amps * scale / limit, cut, where, amps, limit))
        order = lambda layer: list(technology["layers"]).index(layer)
        for label, worst in worst_supply.items():
            lines.append("")
            lines.extend(table(worst, order, f"supply wires and vias, average current ({label}) against "
                                            f"DCCURRENTDENSITY AVERAGE"))
            for layer, entry in worst.layers.items():
                if entry["over"]:
                    failures.append(f"{layer}: {entry['over']} supply items over the limit ({label}), worst "
                                    f"{entry['ratio']:.3f} at {entry['where']}")
        if over_list:
            lines.append("")
            lines.append(f"supply vias over the limit at x{scale:.3f}, highest first:")
            for ratio, cut, where, amps, limit in sorted(over_list, reverse=True):
                lines.append(f"  {ratio:6.3f}  {amps * 1e3:7.3f} mA at the workload, {amps * scale * 1e3:7.3f} mA "
                             f"scaled, limit {limit * 1e3:.3f} mA  {cut}  {where}")
        if unmatched_all:
            failures.append(f"{len(unmatched_all)} supply current rows meet no drawn shape or via")
            failures.extend(unmatched_all[:20])

        # CLOCK AND STRONG SIGNAL NETS
        worst_rms = Worst()
        worst_average = Worst()
        missing_rate = []
        whole_load = []
        over_nets = []
        unjudged = {}
        shown = []
        for name in sorted(signal_nets):
            best = None
            for corner in corners.values():
                net = corner["nets"].get(name)
                if net is None:
                    raise CheckError(f"net {name} is missing from the table of {corner['corner']}")
                currents = net_currents(net, corner)
                if currents is None:
                    missing_rate.append(f"{name} (driver {net['driver']})")
                    best = None
                    break
                if best is None or currents[1] > best[1][1]:
                    best = (corner, currents, net)
            if best is None:
                continue
            corner, (average, rms, frequency), net = best
            route = layout.routes.get(name)
            if route is None:
                raise CheckError(f"{arguments.def_file}: net {name} has no routing")
            loads = downstream_loads(route, net, technology)
            if loads is None:
                whole_load.append(name)
                loads = ([net["load"]] * len(route["wires"]), [net["load"]] * len(route["vias"]))
            net_worst = 0.0
            net_over = 0
            for (layer, width_um, a, b), load in zip(route["wires"], loads[0]):
                share = load / net["load"] if net["load"] > 0.0 else 0.0
                rule = technology["layers"][layer]["rms"]
                where = (f"{net['kind']} net {name} ({net['cell']}) segment ({a[0] / layout.units:.2f}, "
                         f"{a[1] / layout.units:.2f}) to ({b[0] / layout.units:.2f}, {b[1] / layout.units:.2f}) "
                         f"width {width_um:.3f} um, load {load * 1e15:.1f} of {net['load'] * 1e15:.1f} fF, "
                         f"{corner['corner']}")
                if rule is None:
                    unjudged[layer] = unjudged.get(layer, 0) + 1
                    continue
                limit = rule_value(rule, width_um, frequency) * 1e-3 * width_um
                worst_rms.add(layer, rms * share / limit, where, rms * share, limit)
                net_worst = max(net_worst, rms * share / limit)
                net_over += rms * share > limit
            for (cut, cuts, point, via_name), load in zip(route["vias"], loads[1]):
                share = load / net["load"] if net["load"] > 0.0 else 0.0
                rule = technology["layers"][cut]["dc"]
                if rule is None:
                    raise CheckError(f"{cut} has no DCCURRENTDENSITY AVERAGE, and net {name} has a via on it")
                limit = rule_value(rule) * 1e-3 * cuts
                where = (f"{net['kind']} net {name} ({net['cell']}) via {via_name} at ({point[0] / layout.units:.2f}, "
                         f"{point[1] / layout.units:.2f}) {cuts} cut{'s' if cuts > 1 else ''}, load {load * 1e15:.1f} "
                         f"of {net['load'] * 1e15:.1f} fF, {corner['corner']}")
                worst_average.add(cut, average * share / limit, where, average * share, limit)
                net_worst = max(net_worst, average * share / limit)
                net_over += average * share > limit
            if net_over:
                over_nets.append((net_worst, net_over, name, net))
            if net["kind"] == "clock" and (any(re.search(pattern, f"{name} {net['driver']}") for pattern in arguments.show) or (
                    net["gated"] and net["rate"] is not None and net["rate"] < 0.05 * 2.0 / corner["period"])):
                shown.append((name, net, corner, average, rms, net_worst))
        lines.append("")
        lines.append(f"clock nets at two edges a cycle with every gate open, signal nets of x4 drivers and "
                     f"larger at the workload's toggle rate from sign-off's activity, or at one edge a cycle where the workload "
                     f"leaves them below 1% of the clock; each edge a triangular pulse as wide as the routed slew; "
                     f"each wire and via carries "
                     f"the load below it on the routed tree (the net's wire capacitance spread by length), "
                     f"and {len(whole_load)} nets whose pins the tree does not reach carry their whole load "
                     f"everywhere; the corner of the higher RMS current of {', '.join(sorted(corners))}")
        lines.extend(table(worst_rms, order, "wires, RMS current against ACCURRENTDENSITY RMS"))
        lines.extend(table(worst_average, order, "vias, average current against DCCURRENTDENSITY AVERAGE")[2:])
        if whole_load:
            lines.append(f"  whole load on every wire of: {', '.join(whole_load[:10])}"
                         f"{' and more' if len(whole_load) > 10 else ''}")
        for layer, count in sorted(unjudged.items()):
            lines.append(f"  note: {count} wire segments on {layer}, which has no RMS limit in the technology LEF")
        if over_nets:
            lines.append("")
            lines.append(f"{len(over_nets)} nets with wires or vias over the limit, highest first:")
            for net_worst, net_over, name, net in sorted(over_nets, key=lambda item: -item[0])[:30]:
                lines.append(f"  {net_worst:6.3f}  {net_over:3d} items  {net['kind']:<6} {name} "
                             f"({net['driver']}, {net['cell']}, {net['load'] * 1e15:.1f} fF, edge "
                             f"{net['slew'] * 1e9:.3f} ns)")
        for worst in (worst_rms, worst_average):
            for layer, entry in worst.layers.items():
                if entry["over"]:
                    failures.append(f"{layer}: {entry['over']} net items over the limit, worst {entry['ratio']:.3f} "
                                    f"at {entry['where']}")
        for item in missing_rate:
            failures.append(f"no workload toggle rate for the signal net {item}")
        if shown:
            lines.append("")
            lines.append("clock nets below a gate that the workload leaves nearly idle (the highest RMS first), "
                         "and those asked for, judged at the full clock:")
            lines.append(f"  {'net':<32} {'workload':>10} {'judged':>10} {'load':>8} "
                         f"{'edge':>8} {'average':>9} {'RMS':>9} {'worst':>6}  driver")
            picked = [item for item in shown
                      if any(re.search(pattern, f"{item[0]} {item[1]['driver']}") for pattern in arguments.show)]
            picked += sorted((item for item in shown if item not in picked), key=lambda item: -item[4])[:8]
            for name, net, corner, average, rms, net_worst in picked:
                workload = "-" if net["rate"] is None else f"{net['rate'] / 1e6:.3f}"
                lines.append(f"  {name:<32} {workload:>6} M/s {2e-6 / corner['period']:>6.2f} M/s "
                             f"{net['load'] * 1e15:>5.1f} fF {net['slew'] * 1e9:>5.3f} ns "
                             f"{average * 1e3:>6.4f} mA {rms * 1e3:>6.4f} mA {net_worst:>6.3f}  "
                             f"{net['driver']} ({net['cell']})")
            lines.append(f"  ({len(shown)} such nets; rates in edges per microsecond, average and RMS of the "
                         f"whole load, worst ratio over the net's wires and vias)")
    except CheckError as error:
        failures.append(str(error))

    lines.append("")
    for failure in failures:
        lines.append(f"FAIL  {failure}")
    verdict = "FAIL" if failures else "PASS"
    lines.append(f"CURRENT DENSITY {verdict} {arguments.level}")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
