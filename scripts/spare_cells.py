#!/usr/bin/env python3
import argparse
import re
import sys

LIBRARY = "sky130_fd_sc_hd__"
ROLES = {
    "flop0": "sdfrtp_1",
    "flop1": "sdfrtp_1",
    "nand0": "nand2_1",
    "nand1": "nand2_1",
    "nand2": "nand3_1",
    "nor0": "nor2_1",
    "nor1": "nor2_1",
    "aoi0": "a21oi_1",
    "oai0": "o21ai_1",
    "mux0": "mux2_1",
    "xnor0": "xnor2_1",
    "inv0": "inv_2",
    "inv1": "inv_2",
    "inv2": "inv_4",
    "buf0": "buf_4",
    "diode0": "diode_2",
    "diode1": "diode_2",
    "tie": "conb_1",
}
PINS = {  # cell: (inputs, outputs)
    "sdfrtp_1": (("CLK", "D", "RESET_B", "SCD", "SCE"), ("Q",)),
    "nand2_1": (("A", "B"), ("Y",)),
    "nand3_1": (("A", "B", "C"), ("Y",)),
    "nor2_1": (("A", "B"), ("Y",)),
    "a21oi_1": (("A1", "A2", "B1"), ("Y",)),
    "o21ai_1": (("A1", "A2", "B1"), ("Y",)),
    "mux2_1": (("A0", "A1", "S"), ("X",)),
    "xnor2_1": (("A", "B"), ("Y",)),
    "inv_2": (("A",), ("Y",)),
    "inv_4": (("A",), ("Y",)),
    "buf_4": (("A",), ("X",)),
    "diode_2": (("DIODE",), ()),
    "conb_1": ((), ("HI", "LO")),
}
SPARE = re.compile(r"spare_c(\d{3})_(\w+)$")
REGISTER = re.compile(r"sky130_fd_sc_hd__(s|e|se)?df")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"\d+'")


class InputError(Exception):
    pass


def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def cluster_of(name):
    match = SPARE.match(name)
    return (match.group(1), match.group(2)) if match else None


def role_cell(role):
    return LIBRARY + ROLES[role]


def pin_directions(cell):
    return PINS.get(cell[len(LIBRARY):], ((), ())) if cell.startswith(LIBRARY) else ((), ())


def line_find(text, word, start=0):
    """Position of the first WORD at the start of a line, after leading blanks, or -1."""
    position = text.find(word, start)
    while position >= 0:
        line = text.rfind("\n", 0, position) + 1
        following = text[position + len(word):position + len(word) + 1]
        if not text[line:position].strip() and not (word[-1].isalnum() and (following.isalnum() or following == "_")):
            return position
        position = text.find(word, position + 1)
    return position


def section(text, keyword, path):
    start = line_find(text, f"{keyword} ")
    header = re.compile(r"\S+ (\d+) ;").match(text, start) if start >= 0 else None
    end = line_find(text, f"END {keyword}", start)
    if not header or end < 0:
        raise InputError(f"no complete {keyword} section in {path}")
    return int(header.group(1)), header.end(), end


# DEF
class Layout:
    def __init__(self, path):
        self.path = path
        try:
            self.text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        design = re.search(r"^\s*DESIGN (\S+) ;", self.text, re.M)
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+) ;", self.text, re.M)
        if not design or not units:
            raise InputError(f"no DESIGN or UNITS statement in {path}")
        self.design = unescape_def(design.group(1))
        self.scale = float(units.group(1))

        declared, start, end = section(self.text, "COMPONENTS", path)
        self.components = {}  # name -> [cell, x um, y um, DEF name, span]
        for match in re.finditer(r"\s*-\s+(\S+)\s+(\S+)([^;]*);", self.text[start:end]):
            name = unescape_def(match.group(1))
            self.components[name] = [match.group(2), None, None, match.group(1), (start + match.start(), start + match.end())]
            if name.startswith("spare_") or REGISTER.match(match.group(2)):
                place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
                if place:
                    self.components[name][1] = int(place.group(1)) / self.scale
                    self.components[name][2] = int(place.group(2)) / self.scale
        if len(self.components) != declared:
            raise InputError(f"{path} declares {declared} components and {len(self.components)} were read")
        self.spares = {name: values for name, values in self.components.items() if name.startswith("spare_")}

    def spare_pins(self):
        """Net of every spare pin that a DEF net names, as {(instance, pin): net}."""
        declared, start, end = section(self.text, "NETS", self.path)
        pins = {}
        for match in re.finditer(r"\(\s*(spare_\S+)\s+(\S+)\s*\)", self.text[start:end]):
            statement = self.text.rfind(";", 0, start + match.start()) + 1
            net = re.match(r"\s*-\s+(\S+)", self.text[statement:statement + 4096])
            if not net:
                raise InputError(f"net around {match.group(1)} {match.group(2)} not read in {self.path}")
            pins[(unescape_def(match.group(1)), match.group(2))] = unescape_def(net.group(1))
        return pins


# NETLIST
class Netlist:
    def __init__(self, path, module_name):
        try:
            text = open(path).read()
        except OSError as error:
            raise InputError(f"cannot read {path}: {error.strerror}")
        text = re.sub(r"\\\S+|//[^\n]*|/\*.*?\*/", lambda match: match.group(0) if match.group(0)[0] == "\\" else " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.path = path
        self.buses = {}
        self.instances = {}    # name -> (cell, {pin: [net bits]})
        self.connections = {}  # net -> [(instance, pin)]; ports appear as ("<port>", direction)
        position = next((index for index in range(len(self.tokens) - 1)
                         if self.tokens[index] == "module" and self.tokens[index + 1].lstrip("\\") == module_name), None)
        if position is None:
            raise InputError(f"no module {module_name} in {path}")
        try:
            self.parse_module(position)
        except (IndexError, ValueError) as error:
            raise InputError(f"{path} not read past module {module_name}: {error}")

    def connect(self, net, instance, pin):
        if not CONSTANT.match(net):
            self.connections.setdefault(net, []).append((instance, pin))

    def expression(self, position):
        """Net bits of one connection expression, most significant first, and the next position."""
        tokens = self.tokens
        if tokens[position] == "{":
            position += 1
            if re.fullmatch(r"\d+", tokens[position]) and tokens[position + 1] == "{":
                count = int(tokens[position])
                bits, position = self.expression(position + 1)
                return bits * count, position + 1
            bits = []
            while tokens[position] != "}":
                if tokens[position] == ",":
                    position += 1
                    continue
                part, position = self.expression(position)
                bits.extend(part)
            return bits, position + 1
        name = tokens[position].lstrip("\\") if tokens[position].startswith("\\") else tokens[position]
        if CONSTANT.match(name):
            width = int(name.split("'")[0])
            return [name] * width, position + 1
        if tokens[position + 1] == "[":
            if tokens[position + 3] == "]":
                return [f"{name}[{tokens[position + 2]}]"], position + 4
            if tokens[position + 3] == ":" and tokens[position + 5] == "]":
                high, low = int(tokens[position + 2]), int(tokens[position + 4])
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position + 6
            raise ValueError(f"unexpected select on {name}")
        return self.buses.get(name, [name]), position + 1

    def declaration(self, position):
        kind = self.tokens[position]
        position += 1
        bits = None
        if self.tokens[position] == "[":
            high, low = int(self.tokens[position + 1]), int(self.tokens[position + 3])
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
            position += 5
        while self.tokens[position] != ";":
            token = self.tokens[position]
            if token != ",":
                name = token.lstrip("\\") if token.startswith("\\") else token
                if bits is not None:
                    self.buses[name] = [f"{name}[{bit}]" for bit in bits]
                if kind != "wire":
                    for net in self.buses.get(name, [name]):
                        self.connect(net, "<port>", kind)
            position += 1
        return position + 1

    def parse_module(self, position):
        tokens = self.tokens
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            token = tokens[position]
            if token in ("input", "output", "inout", "wire"):
                position = self.declaration(position)
            elif token == "assign":
                left, position = self.expression(position + 1)
                if tokens[position] != "=":
                    raise ValueError("assign without =")
                right, position = self.expression(position + 1)
                for net in left:
                    self.connect(net, "<assign>", "left")
                for net in right:
                    self.connect(net, "<assign>", "right")
                position += 1
            elif token in ("supply0", "supply1", "tri", "reg", "wand", "wor"):
                position = tokens.index(";", position) + 1
            else:
                cell = token
                position += 1
                if tokens[position] == "#":
                    depth = 0
                    position += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[position], 0)
                        position += 1
                        if depth == 0:
                            break
                name = tokens[position].lstrip("\\") if tokens[position].startswith("\\") else tokens[position]
                if tokens[position + 1] != "(":
                    raise ValueError(f"unexpected {tokens[position + 1]} after {name}")
                position += 2
                pins = {}
                while tokens[position] != ")":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    if tokens[position] != "." or tokens[position + 2] != "(":
                        raise ValueError(f"positional or broken connection on {name}")
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                        continue
                    pins[pin], position = self.expression(position + 3)
                    if tokens[position] != ")":
                        raise ValueError(f"broken connection {name} {pin}")
                    position += 1
                    for net in pins[pin]:
                        self.connect(net, name, pin)
                if tokens[position + 1] != ";":
                    raise ValueError(f"no ; after instance {name}")
                self.instances[name] = (cell, pins)
                position += 2

    def net(self, instance, pin):
        bits = self.instances[instance][1].get(pin, [])
        return bits[0] if len(bits) == 1 else None

    def others(self, net, instance, pin):
        return [connection for connection in self.connections.get(net, []) if connection != (instance, pin)]


# CLUSTERS
def clusters_of(spares):
    clusters = {}
    malformed = []
    for name in spares:
        key = cluster_of(name)
        if key and key[1] in ROLES:
            clusters.setdefault(key[0], {})[key[1]] = name
        else:
            malformed.append(name)
    return clusters, sorted(malformed)


def cluster_faults(members, spares):
    faults = [f"no {role}" for role in ROLES if role not in members]
    faults += [f"{role} is {spares[name][0]}" for role, name in members.items() if spares[name][0] != role_cell(role)]
    return faults


def complete_clusters(layout):
    clusters, _ = clusters_of(layout.spares)
    return {index: members for index, members in clusters.items() if not cluster_faults(members, layout.spares)}


def corners(layout, members):
    """Smallest x+y, x-y, -x+y and -x-y over the members, which give the farthest Manhattan distance."""
    points = [layout.spares[name][1:3] for name in members.values()]
    if any(x is None for x, _ in points):
        return None
    return (min(x + y for x, y in points), min(x - y for x, y in points),
            min(-x + y for x, y in points), min(-x - y for x, y in points))


def farthest(corner, x, y):
    return max(x + y - corner[0], x - y - corner[1], -x + y - corner[2], -x - y - corner[3])


def registers_of(layout):
    return {name: values for name, values in layout.components.items()
            if REGISTER.match(values[0]) and not name.startswith("spare_")}


def nearest_two(layout, clusters):
    """For every register, the closest complete cluster and the next one, with their figures."""
    corner_list = [(index, corners(layout, members)) for index, members in sorted(clusters.items())]
    corner_list = [(index, corner) for index, corner in corner_list if corner is not None]
    results = {}
    for name, (cell, x, y, *_rest) in registers_of(layout).items():
        if x is None:
            results[name] = None
            continue
        best = second = (float("inf"), None)
        for index, corner in corner_list:
            distance = farthest(corner, x, y)
            if distance < best[0]:
                best, second = (distance, index), best
            elif distance < second[0]:
                second = (distance, index)
        results[name] = (best, second)
    return results


def listing(faults, shown=4):
    return "; ".join(faults[:shown]) + (f"; {len(faults) - shown} more" if len(faults) > shown else "")


# MAP
def write_map(arguments):
    try:
        layout = Layout(arguments.def_file)
    except InputError as error:
        sys.exit(f"spare map: {error}")
    if not layout.spares:
        sys.exit(f"spare map: no spare cells in {arguments.def_file}")
    with open(arguments.map_file, "w") as output:
        output.write(f"# Generated by scripts/spare_cells.py from {arguments.def_file}\n")
        output.write("# instance cell x_um y_um kind\n")
        for name in sorted(layout.spares):
            cell, x, y = layout.spares[name][:3]
            kind = "tie" if name.endswith("_tie") else "spare"
            position = "unplaced unplaced" if x is None else f"{x:10.3f} {y:10.3f}"
            output.write(f"{name:<24} {cell:<28} {position}  {kind}\n")
    print(f"spare map: {len(layout.spares)} cells of {layout.design} in {arguments.map_file}")


# CHECK
def check(arguments):
    level = arguments.level
    failures = 0

    def report(item, ok, text, key=None):
        nonlocal failures
        if ok:
            print(f"pass  {item}: {text}")
        elif key and key in pending:
            print(f"PENDING  {item}: {text} (listed as {key})")
        else:
            failures += 1
            print(f"FAIL  {item}: {text}" + (f" (key {key})" if key else ""))

    def finish():
        print("SPARES PASS" if failures == 0 else "SPARES FAIL")
        sys.exit(0 if failures == 0 else 1)

    # INPUTS
    try:
        pending = set()
        try:
            for line in open(arguments.pending):
                match = re.match(r"\s*([^#\s]\S*)", line)
                if match:
                    pending.add(match.group(1))
        except OSError as error:
            raise InputError(f"cannot read pending file {arguments.pending}: {error.strerror}")
        used = set()
        if arguments.used:
            try:
                used = {line.split()[0] for line in open(arguments.used) if line.strip() and not line.lstrip().startswith("#")}
            except OSError as error:
                raise InputError(f"cannot read used list {arguments.used}: {error.strerror}")
        layout = Layout(arguments.def_file)
        netlist = Netlist(arguments.netlist, layout.design)
        layout_pins = layout.spare_pins()
    except InputError as error:
        report("inputs", False, str(error))
        finish()
    spares = layout.spares
    ties = {name for name in spares if name.endswith("_tie")}
    clusters, malformed = clusters_of(spares)
    print(f"pass  inputs: {len(layout.components)} components of {layout.design}, {len(netlist.instances)} netlist instances")

    # COUNT
    count = len(spares) - len(ties)
    used_count = len(used & set(spares))
    text = f"{count} spares ({used_count} used) and {len(ties)} tie cells in {len(clusters)} clusters, against at least {arguments.min_spares}"
    if count == 0:
        report("count", False, text)
    else:
        report("count", count >= arguments.min_spares, text, f"spare_count_{level}")

    # NETLIST AGREEMENT
    netlist_spares = {name: values[0] for name, values in netlist.instances.items() if name.startswith("spare_")}
    missing = sorted(set(spares) - set(netlist_spares))
    extra = sorted(set(netlist_spares) - set(spares))
    changed = sorted(name for name in set(spares) & set(netlist_spares) if spares[name][0] != netlist_spares[name])
    netlist_pins = {(name, pin): bits[0] for name in netlist_spares for pin, bits in netlist.instances[name][1].items()
                    if len(bits) == 1 and not CONSTANT.match(bits[0])}
    wired = sorted(f"{name} {pin}" for name, pin in set(layout_pins) | set(netlist_pins)
                   if layout_pins.get((name, pin)) != netlist_pins.get((name, pin)))
    faults = [f"{len(missing)} not in the netlist ({', '.join(missing[:3])})" if missing else "",
              f"{len(extra)} only in the netlist ({', '.join(extra[:3])})" if extra else "",
              f"{len(changed)} of another cell ({', '.join(changed[:3])})" if changed else "",
              f"{len(wired)} pins on other nets in the DEF ({', '.join(wired[:3])})" if wired else ""]
    faults = [fault for fault in faults if fault]
    if not spares:
        faults.append("no spare cells in the DEF")
    report("netlist", not faults, "; ".join(faults) if faults else f"{len(spares)} spare and tie cells match in name, cell and nets")

    # COMPLETE CLUSTERS
    faults = [f"c{index} {', '.join(cluster_faults(members, spares))}"
              for index, members in sorted(clusters.items()) if cluster_faults(members, spares)]
    if malformed:
        faults.append(f"{len(malformed)} names outside the roles ({', '.join(malformed[:3])})")
    complete = {index: members for index, members in clusters.items() if not cluster_faults(members, spares)}
    if not clusters:
        report("clusters", False, "no spare cluster")
    else:
        report("clusters", not faults, listing(faults) or f"{len(complete)} clusters with all {len(ROLES)} roles")

    # TIED INPUTS, OPEN OUTPUTS AND SCAN CHAINS
    untied, foreign, floating, chained = [], [], [], []
    for index, members in sorted(clusters.items()):
        tie_net = f"spare_c{index}_low"
        tie = members.get("tie")
        if tie is None or tie not in netlist.instances:
            untied.append(f"c{index} has no tie cell")
        elif netlist.net(tie, "LO") != tie_net:
            untied.append(f"{tie} LO is on {netlist.net(tie, 'LO')}, not {tie_net}")
        for connection in netlist.connections.get(tie_net, []):
            name, pin = connection
            if connection == (tie, "LO"):
                continue
            if name not in netlist.instances or pin not in pin_directions(netlist.instances[name][0])[0] or \
                    not (name in used or cluster_of(name) and cluster_of(name)[0] == index):
                foreign.append(f"{tie_net} reaches {name} {pin}")
        for role, name in sorted(members.items()):
            if name in used or name not in netlist.instances or role == "tie":
                continue
            inputs, outputs = pin_directions(netlist.instances[name][0])
            for pin in inputs:
                if netlist.net(name, pin) != tie_net:
                    untied.append(f"{name} {pin} on {netlist.net(name, pin) or 'nothing'}")
            for pin in outputs:
                net = netlist.net(name, pin)
                loads = netlist.others(net, name, pin) if net else []
                if net is None and netlist.instances[name][1].get(pin):
                    loads = ["a constant or bus"]
                if loads:
                    floating.append(f"{name} {pin} also reaches {' '.join(map(str, loads[0]))}"
                                    + (f" and {len(loads) - 1} more" if len(loads) > 1 else ""))
            if netlist.instances[name][0] == role_cell("flop0"):
                net = netlist.net(name, "Q")
                if net and netlist.others(net, name, "Q"):
                    chained.append(f"{name} Q drives {' '.join(netlist.others(net, name, 'Q')[0])}")
                if netlist.net(name, "SCD") != tie_net:
                    chained.append(f"{name} SCD from {netlist.net(name, 'SCD') or 'nothing'}")
    flops = sum(1 for name in spares if spares[name][0] == role_cell("flop0") and name not in used)
    if not clusters:
        for item in ("inputs tied", "outputs open", "chains"):
            report(item, False, "no spare cluster")
    else:
        report("inputs tied", not untied and not foreign,
               listing(untied + foreign) or f"every input of {count - used_count} unused spares on its cluster's tie net")
        report("outputs open", not floating, listing(floating) or "no unused spare drives a pin")
        report("chains", not chained, listing(chained) or f"none of {flops} unused spare flops on a scan chain")
    if arguments.used:
        unknown = sorted(used - (set(spares) - ties))
        report("used", not unknown, listing([f"{name} is not a spare" for name in unknown])
               or f"{used_count} of {count} spares listed as reconnected")

    # COVERAGE
    results = nearest_two(layout, complete)
    unplaced = sorted(name for name, result in results.items() if result is None)
    unplaced_spares = sorted(index for index, members in complete.items() if corners(layout, members) is None)
    spreads = []
    for index, members in clusters.items():
        first = next((members[role] for role in ROLES if role in members), None)
        origin = spares[first][1:3]
        points = [spares[name][1:3] for name in members.values()]
        if origin[0] is not None and all(x is not None for x, _ in points):
            spreads.append((max(abs(x - origin[0]) + abs(y - origin[1]) for x, y in points), index))
    spread = max(spreads, default=(0.0, None))
    summary = f"{len(clusters)} clusters ({len(complete)} complete), largest spread {spread[0]:.1f} um" + \
        (f" (c{spread[1]})" if spread[1] else "") + f", {len(results) - len(unplaced)} registers measured"
    if not results:
        report("coverage", False, f"no registers in {arguments.def_file}; {summary}")
    elif not complete:
        report("coverage", False, f"no complete cluster to measure {len(results)} registers against; {summary}")
    elif unplaced or unplaced_spares:
        report("coverage", False, f"{len(unplaced)} registers and {len(unplaced_spares)} complete clusters not placed; {summary}")
    else:
        worst_name = max(results, key=lambda name: results[name][0][0])
        (worst, index), _ = results[worst_name]
        beyond = sum(1 for result in results.values() if result[0][0] > arguments.limit)
        text = f"worst register {worst_name} at {worst:.1f} um from c{index} against {arguments.limit:g} um" + \
            (f" ({beyond} registers beyond)" if beyond else "") + f"; {summary}"
        report("coverage", worst <= arguments.limit, text, f"spare_coverage_{level}")

    finish()


# REMOVE
def remove(arguments):
    try:
        layout = Layout(arguments.def_file)
    except InputError as error:
        sys.exit(f"spare removal: {error}")
    clusters, _ = clusters_of(layout.spares)

    if arguments.cluster == "auto":
        if arguments.limit is None:
            sys.exit("spare removal: auto needs --limit")
        complete = complete_clusters(layout)
        results = nearest_two(layout, complete)
        if not complete or not results or any(result is None for result in results.values()):
            sys.exit("spare removal: needs placed registers and at least one placed complete cluster")
        already = sum(1 for result in results.values() if result[0][0] > arguments.limit)
        added = {index: 0 for index in complete}
        for (best, index), (second, _) in results.values():
            if best <= arguments.limit < second:
                added[index] += 1
        chosen = max(sorted(added), key=lambda index: added[index])
        print(f"spare removal: c{chosen} leaves {already + added[chosen]} of {len(results)} registers beyond "
              f"{arguments.limit:g} um ({already} with every cluster)")
    else:
        match = re.fullmatch(r"c(\d{3})", arguments.cluster)
        if not match or match.group(1) not in clusters:
            sys.exit(f"spare removal: no cluster {arguments.cluster} in {arguments.def_file}")
        chosen = match.group(1)
    removed = set(clusters[chosen].values())
    text = layout.text

    # COMPONENTS
    pieces = []
    last = 0
    for name in sorted(removed, key=lambda name: layout.components[name][4][0]):
        start, end = layout.components[name][4]
        pieces.append(text[last:start])
        last = end
    pieces.append(text[last:])
    text = "".join(pieces)
    text = re.sub(r"^(\s*COMPONENTS) (\d+) ;", lambda match: f"{match.group(1)} {int(match.group(2)) - len(removed)} ;",
                  text, count=1, flags=re.M)

    # NETS
    # A net left without any connection is dropped with its wires.
    _, start, end = section(text, "NETS", arguments.def_file)
    reference = re.compile(r"\s*\(\s*(\S+)\s+\S+\s*\)")
    pieces = [text[:start]]
    dropped = 0
    last = start
    statements = set()
    for match in re.finditer(r"\(\s*spare_c" + chosen + r"_\w+\s+\S+\s*\)", text[start:end]):
        statements.add(text.rfind(";", 0, start + match.start()) + 1)
    for statement in sorted(statements):
        finish = text.index(";", statement) + 1
        header = re.match(r"\s*-\s+\S+((?:\s*\(\s*\S+\s+\S+\s*\))*)", text[statement:finish])
        kept = reference.sub(lambda match: "" if unescape_def(match.group(1)) in removed else match.group(0), header.group(1))
        pieces.append(text[last:statement])
        if reference.search(kept):
            pieces.append(text[statement:statement + header.start(1)] + kept + text[statement + header.end(1):finish])
        else:
            dropped += 1
        last = finish
    pieces.append(text[last:])
    text = "".join(pieces)
    text = re.sub(r"^(\s*NETS) (\d+) ;", lambda match: f"{match.group(1)} {int(match.group(2)) - dropped} ;",
                  text, count=1, flags=re.M)

    # GROUPS
    start = line_find(text, "GROUPS ")
    if start >= 0:
        end = line_find(text, "END GROUPS", start)
        body = re.sub(r"[ \t]+(\S+)", lambda match: "" if unescape_def(match.group(1)) in removed else match.group(0),
                      text[start:end])
        text = text[:start] + body + text[end:]

    with open(arguments.out_def, "w") as output:
        output.write(text)
    print(f"spare removal: {len(removed)} components of c{chosen} and {dropped} nets left without pins "
          f"taken out of {arguments.out_def}")


def main():
    parser = argparse.ArgumentParser(prog="scripts/spare_cells.py")
    commands = parser.add_subparsers(dest="command", required=True)

    map_command = commands.add_parser("map", help="write the spare cell map of a level")
    map_command.add_argument("def_file", metavar="DEF")
    map_command.add_argument("map_file", metavar="MAP")
    map_command.set_defaults(run=write_map)

    check_command = commands.add_parser("check", help="check the spare clusters of a final layout")
    check_command.add_argument("level", metavar="LEVEL")
    check_command.add_argument("def_file", metavar="DEF")
    check_command.add_argument("netlist", metavar="NETLIST")
    check_command.add_argument("min_spares", metavar="MIN_SPARES", type=int)
    check_command.add_argument("limit", metavar="LIMIT_UM", type=float)
    check_command.add_argument("pending", metavar="PENDING")
    check_command.add_argument("--used", metavar="FILE")
    check_command.set_defaults(run=check)

    remove_command = commands.add_parser("remove", help="copy a DEF without one spare cluster")
    remove_command.add_argument("def_file", metavar="DEF")
    remove_command.add_argument("cluster", metavar="CLUSTER", help="cNNN, or auto")
    remove_command.add_argument("out_def", metavar="OUT_DEF")
    remove_command.add_argument("--limit", type=float, metavar="UM")
    remove_command.set_defaults(run=remove)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
