#!/usr/bin/env python3
import argparse
import json
import re
import sys
import threading
from collections import defaultdict

CLASSES = [
    ("free", "registers clocked every cycle"),
    ("gated", "registers behind a clock gate"),
    ("tied", "registers with a tied clock (spares)"),
    ("tree", "clock tree cells and nets"),
    ("gate", "clock gates"),
    ("logic", "other logic"),
    ("sram", "SRAMs"),
    ("block", "hardened blocks"),
]
CLASS_NAMES = dict(CLASSES)
SHARED = "(shared)"


def fail(text):
    sys.exit(f"power report: {text}")


# LIBERTY
# Per cell: pin directions (bus pins by their base name), clock pins, and whether it holds state.
LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^()]*)\)\s*\{|(\w+)\s*:\s*([^;{}]*);|\}')


def read_liberty(path, cells):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    stack = []
    cell = None
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(0) == "}":
            if not stack:
                fail(f"unbalanced braces in {path}")
            kind, _ = stack.pop()
            if kind == "cell":
                cell = None
            continue
        if match.group(1):
            kind, name = match.group(1), match.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cell = cells.setdefault(name, {"pins": {}, "clocks": set(), "state": False})
            elif cell and kind in ("ff", "latch", "ff_bank", "latch_bank"):
                cell["state"] = True
            continue
        if not cell or not stack or stack[-1][0] not in ("pin", "bus"):
            continue
        attribute, value = match.group(3), match.group(4).strip().strip('"')
        pin = stack[-1][1]
        if len(stack) >= 3 and stack[-2][0] == "bus":
            pin = stack[-2][1]
        if attribute == "direction":
            cell["pins"][pin] = value
        elif attribute == "clock" and value == "true":
            cell["clocks"].add(pin)


def cell_kind(master, info):
    if master.startswith("sky130_sram"):
        return "sram"
    if info is None or not master.startswith("sky130_fd_sc"):
        return "block"
    if "dlclkp" in master:
        return "gate"
    if info["state"]:
        return "register"
    inputs = [pin for pin, direction in info["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in info["pins"].items() if direction == "output"]
    if len(inputs) == 1 and len(outputs) == 1:
        return "buffer"
    if not inputs and outputs:
        return "tie"
    return "logic"


# NETLIST
# A flat structural netlist as the layout writes it: ports, wires, cell instances and assigns.
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        tokens = VERILOG_TOKEN.findall(re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S))
        modules = [index for index, token in enumerate(tokens) if token == "module"]
        if len(modules) != 1:
            fail(f"{path} holds {len(modules)} modules, a flat netlist was expected")
        self.position = modules[0] + 1
        self.tokens = tokens
        self.module = clean(self.take())
        while self.take() != ";":
            pass
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                self.declaration(token)
            elif token == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                for a, b in zip(left, right):
                    self.alias[a] = b
            else:
                self.instance(clean(token))

    def take(self):
        if self.position >= len(self.tokens):
            fail("netlist ends inside a module")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        found = self.take()
        if found != token:
            fail(f"netlist: expected '{token}', found '{found}' at token {self.position}")

    def declaration(self, kind):
        width = None
        if self.tokens[self.position] == "[":
            self.take()
            msb = int(self.take())
            self.expect(":")
            lsb = int(self.take())
            self.expect("]")
            width = (msb, lsb)
        while True:
            name = clean(self.take())
            self.ranges[name] = width
            if kind != "wire":
                self.ports[name] = kind
            token = self.take()
            if token == ";":
                return
            if token != ",":
                fail(f"netlist: unexpected '{token}' in a declaration")

    def bits(self, name, width):
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            nets = []
            while True:
                nets += self.expression()
                token = self.take()
                if token == "}":
                    return nets
                if token != ",":
                    fail(f"netlist: unexpected '{token}' in a concatenation")
        if re.match(r"\d+'", token):
            return [f"const:{token}"] * int(token.split("'")[0])
        name = clean(token)
        if self.tokens[self.position] == "[" and not token.startswith("\\"):
            self.take()
            msb = int(self.take())
            token = self.take()
            if token == ":":
                lsb = int(self.take())
                self.expect("]")
                return self.bits(name, (msb, lsb))
            if token != "]":
                fail(f"netlist: unexpected '{token}' in a bit select")
            return [f"{name}[{msb}]"]
        return self.bits(name, self.ranges.get(name))

    def instance(self, master):
        name = clean(self.take())
        self.expect("(")
        pins = {}
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"netlist: unexpected '{token}' in instance {name}")
            pin = clean(self.take())
            self.expect("(")
            pins[pin] = [] if self.tokens[self.position] == ")" else self.expression()
            self.expect(")")
        self.expect(";")
        self.instances[name] = (master, pins)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name


# ACTIVITY
# Sign-off's annotation: toggle rate per second and share of time high, by pin or port.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    for line in open(path):
        line = line.rstrip("\n")
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY_LINE.match(line)
        if not match:
            fail(f"unparsed activity line in {path}: {line[:120]}")
        key = re.sub(r"\\(.)", r"\1", match.group(1))
        activity[key] = (float(match.group(2)), float(match.group(3)))
    return activity


def sign_off_inputs(power_dir):
    settings = {}
    for line in open(f"{power_dir}/power.tcl"):
        match = re.match(r"^set ::so::(libs|annotate) (.*)$", line.strip())
        if match:
            settings[match.group(1)] = re.findall(r'"([^"]*)"', match.group(2))
    if "libs" not in settings or not settings.get("annotate"):
        fail(f"no libraries or activity named in {power_dir}/power.tcl")
    return settings["libs"], settings["annotate"][0]


def read_instances(path):
    rows = {}
    lines = open(path).read().splitlines()
    if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with sign-off's header")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"unparsed line in {path}: {line[:120]}")
        try:
            rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
        except ValueError:
            fail(f"unparsed line in {path}: {line[:120]}")
    return rows


# LEVEL
class Level:
    def __init__(self, name, signoff_dir, netlist_path, deeper, clock_port):
        self.name = name
        self.signoff_dir = signoff_dir
        libs, annotate = sign_off_inputs(f"{signoff_dir}/power")
        self.cells = {}
        for lib in libs:
            read_liberty(lib, self.cells)
        self.activity = read_activity(annotate)
        self.annotate = annotate
        self.power = read_instances(f"{signoff_dir}/power/instances.tsv")
        try:
            self.figures = json.load(open(f"{signoff_dir}/report.json")).get("figures", {})
        except OSError:
            self.figures = {}
        self.netlist = Netlist(netlist_path)
        self.netlist_path = netlist_path
        self.deeper = deeper
        self.clock_port = clock_port
        if clock_port not in self.activity:
            fail(f"no activity for the clock port {clock_port} in {annotate}")
        self.clock_rate = self.activity[clock_port][0]
        self.connect()
        self.trace_clocks()
        self.attribute()

    def kind(self, instance):
        master = self.netlist.instances[instance][0]
        return cell_kind(master, self.cells.get(master))

    def connect(self):
        self.driver = {}
        self.sinks = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(list)
        for name, direction in self.netlist.ports.items():
            for bit in self.netlist.bits(name, self.netlist.ranges[name]):
                if direction == "input":
                    self.driver[self.netlist.net(bit)] = ("port", bit)
                else:
                    self.sinks[self.netlist.net(bit)].append(("port", bit))
        for instance, (master, pins) in sorted(self.netlist.instances.items()):
            info = self.cells.get(master)
            if info is None:
                fail(f"no Liberty cell {master} for {instance}")
            for pin, nets in pins.items():
                direction = info["pins"].get(pin)
                if direction is None:
                    fail(f"no pin {pin} on {master} ({instance})")
                for net in nets:
                    net = self.netlist.net(net)
                    if net.startswith("const:"):
                        continue
                    if direction == "output":
                        self.driver[net] = (instance, pin)
                        self.outputs[instance].append(net)
                    else:
                        self.sinks[net].append((instance, pin))
                        self.inputs[instance].append((pin, net))

    # CLOCK TRACE
    # Each clock pin is followed back through buffers and inverters to a clock gate, the clock port,
    # a tie cell or other logic. The tree is every buffer, inverter and gate on the way.
    def source(self, net):
        path = []
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), path
            instance, pin = driver
            if instance == "port":
                return (("root", pin) if pin == self.clock_port else ("port", pin)), path
            kind = self.kind(instance)
            if kind == "gate":
                return ("gate", instance), path
            if kind == "buffer":
                path.append(instance)
                net = self.netlist.net(self.inputs[instance][0][1])
                continue
            if kind == "tie":
                return ("tied", instance), path
            return ("logic", instance), path
        return ("loop", net), path

    def clock_pins(self, instance):
        master, pins = self.netlist.instances[instance]
        info = self.cells[master]
        names = sorted(pin for pin in info["clocks"] if pin in pins)
        if self.kind(instance) == "gate":
            names = ["CLK"]
        return [(pin, self.netlist.net(pins[pin][0])) for pin in names if pins[pin]]

    def trace_clocks(self):
        self.clock_of = {}
        self.tree = set()
        self.gate_parent = {}
        for instance in sorted(self.netlist.instances):
            kind = self.kind(instance)
            if kind not in ("register", "gate", "sram", "block"):
                continue
            for pin, net in self.clock_pins(instance):
                source, path = self.source(net)
                if source[0] in ("root", "gate"):
                    self.tree.update(path)
                if kind == "gate":
                    self.gate_parent[instance] = source
                else:
                    self.clock_of.setdefault(instance, {})[pin] = source

    # UNITS
    # A cell with a hierarchical name belongs to its RTL instance. Cells that synthesis and layout
    # named afresh belong to the unit whose cells they feed, or, feeding only ports, to the unit that
    # feeds them; a cell that reaches several units is shared.
    def unit_of_name(self, instance):
        if instance.startswith("spare_"):
            return "(spare cells)"
        if self.kind(instance) == "block":
            return instance
        parts = re.split(r"[./]", instance)
        if len(parts) == 1:
            return f"({self.name} own)" if self.kind(instance) in ("register", "gate", "sram", "block") else None
        depth = 1
        while depth < len(parts) - 1 and (parts[depth - 1].startswith("g_") or ".".join(parts[:depth]) in self.deeper):
            depth += 1
        return ".".join(parts[:depth])

    def attribute(self):
        self.named = {instance: self.unit_of_name(instance) for instance in self.netlist.instances}
        forward = {}
        backward = {}

        def merge(a, b):
            if a is None or a == b:
                return b
            if b is None:
                return a
            return SHARED

        def downstream(instance):
            if instance in forward:
                return forward[instance]
            forward[instance] = None
            unit = None
            for net in self.outputs[instance]:
                for sink, _ in self.sinks[net]:
                    if sink == "port":
                        continue
                    unit = merge(unit, self.named[sink] or downstream(sink))
                    if unit == SHARED:
                        break
            forward[instance] = unit
            return unit

        def upstream(instance):
            if instance in backward:
                return backward[instance]
            backward[instance] = None
            unit = None
            for _, net in self.inputs[instance]:
                driver = self.driver.get(net)
                if driver is None or driver[0] == "port":
                    continue
                unit = merge(unit, self.named[driver[0]] or upstream(driver[0]))
                if unit == SHARED:
                    break
            backward[instance] = unit
            return unit

        self.unit = {}
        for instance in sorted(self.netlist.instances):
            unit = self.named[instance]
            if unit is None:
                unit = downstream(instance) or upstream(instance) or "(ports only)"
            self.unit[instance] = unit

    def class_of(self, instance):
        kind = self.kind(instance)
        if kind in ("sram", "block", "gate"):
            return kind
        if kind == "register":
            sources = [source[0] for source in self.clock_of.get(instance, {}).values()]
            if "gate" in sources:
                return "gated"
            if sources and all(source == "root" for source in sources):
                return "free"
            if sources and all(source == "tied" for source in sources):
                return "tied"
            fail(f"register {instance} is clocked from {self.clock_of.get(instance)}")
        if instance in self.tree:
            return "tree"
        return "logic"

    def open_share(self, gate):
        key = f"{gate}.GCLK".replace("/", ".")
        if key not in self.activity:
            fail(f"no activity for {key}")
        return self.activity[key][0] / self.clock_rate

    def pin_activity(self, instance, pin):
        key = f"{instance}.{pin}".replace("/", ".")
        if key not in self.activity:
            fail(f"no activity for {key}")
        return self.activity[key]


# REPORT
def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", str(text))]


def mw(watts):
    text = f"{watts * 1e3:.3f}"
    return "0.000" if text == "-0.000" else text


def table(header, rows, aligns=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    aligns = aligns or ["<"] + [">"] * (len(header) - 1)
    lines = []
    for row in [header, None] + rows:
        if row is None:
            lines.append("  ".join("-" * width for width in widths))
            continue
        lines.append("  ".join(f"{str(value):{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip())
    return lines


def level_report(level):
    lines = []
    netlist_names = set(level.netlist.instances)
    power_names = set(level.power)
    missing = sorted(netlist_names - power_names)
    if missing:
        fail(f"{len(missing)} cells of {level.netlist_path} are not in sign-off's instances.tsv, such as {missing[0]}")
    total = sum(row[4] for row in level.power.values())

    by_class = defaultdict(lambda: [0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    for instance, (master, internal, switching, leakage, power) in level.power.items():
        if instance in netlist_names:
            kind, unit = level.class_of(instance), level.unit[instance]
        else:
            kind, unit = "logic", "(physical cells)"
        by_class[kind][0] += 1
        by_class[kind][1] += power
        by_unit[unit][kind][0] += 1
        by_unit[unit][kind][1] += power

    lines.append(f"LEVEL {level.name}")
    lines.append(f"netlist {level.netlist_path}, {len(netlist_names)} cells")
    lines.append(f"power {level.signoff_dir}/power/instances.tsv, {len(power_names)} instances, {mw(total)} mW")
    lines.append(f"activity {level.annotate}, clock {level.clock_port} at {level.clock_rate / 2e6:.3f} MHz")
    lines.append("")
    lines.append("By class")
    rows = []
    for key, title in CLASSES:
        if key in by_class:
            count, power = by_class[key]
            rows.append([title, count, mw(power), f"{100 * power / total:.1f}%"])
    rows.append(["total", sum(count for count, _ in by_class.values()), mw(total), "100.0%"])
    lines += table(["class", "cells", "mW", "share"], rows)

    figures = level.figures
    if not figures:
        lines.append("")
        lines.append(f"No figures in {level.signoff_dir}/report.json")
    else:
        lines.append("")
        lines.append("Sign-off's own split (report.json), mW")
        rows = [[name, f"{figures[name]:.3f}"] for name in
                ("power_mw", "sequential_power_mw", "clock_power_mw", "combinational_power_mw", "macro_power_mw")
                if isinstance(figures.get(name), (int, float))]
        lines += table(["figure", "mW"], rows)
        lines.append(f"Its power_mw less instances.tsv: {figures.get('power_mw', 0.0) - total * 1e3:.3f} mW "
                     "(hardened blocks by their own runs and the configuration's SRAM adders)")

    lines.append("")
    lines.append("By unit, mW (cells)")
    used = [key for key, _ in CLASSES if key in by_class]
    rows = []
    for unit in sorted(by_unit, key=natural):
        entry = by_unit[unit]
        row = [unit]
        for key in used:
            row.append(f"{mw(entry[key][1])} ({entry[key][0]})" if key in entry else "-")
        row.append(mw(sum(power for _, power in entry.values())))
        rows.append(row)
    lines += table(["unit"] + [key for key in used] + ["total"], rows)
    lines.append("Columns: " + ", ".join(f"{key} = {CLASS_NAMES[key]}" for key in used) + ".")

    lines.append("")
    # Copies of one RTL gate that the slice's tree makes share its enable, so they are reported as one.
    lines.append("Registers by the clock gate that clocks them (open: share of workload cycles)")
    groups = defaultdict(lambda: {"registers": 0, "power": 0.0, "gates": set()})
    for instance in level.netlist.instances:
        kind = level.class_of(instance)
        if kind not in ("free", "gated", "tied"):
            continue
        sources = level.clock_of[instance]
        source = next((value for value in sources.values() if value[0] == "gate"), next(iter(sources.values())))
        if source[0] == "gate":
            key = (level.unit[instance], re.sub(r"_copy\d+$", "", source[1]))
            groups[key]["gates"].add(source[1])
        else:
            key = (level.unit[instance], f"({'every cycle' if source[0] == 'root' else 'clock ' + source[0]})")
        groups[key]["registers"] += 1
        groups[key]["power"] += level.power[instance][4]
    rows = []
    for (unit, gate), group in sorted(groups.items(), key=lambda item: natural(item[0])):
        gates = sorted(group["gates"])
        if gates:
            parents = sorted({"root" if level.gate_parent[name][0] == "root" else " ".join(level.gate_parent[name])
                              for name in gates})
            shares = sorted(100 * level.open_share(name) for name in gates)
            share = f"{shares[0]:.2f}%" if shares[-1] - shares[0] < 0.005 else f"{shares[0]:.2f}-{shares[-1]:.2f}%"
            rows.append([unit, gate, len(gates), ", ".join(parents), group["registers"], mw(group["power"]),
                         mw(sum(level.power[name][4] for name in gates)), share])
        else:
            share = "100.00%" if gate == "(every cycle)" else "0.00%"
            rows.append([unit, gate, "-", "-", group["registers"], mw(group["power"]), "-", share])
    lines += table(["unit", "gate", "cells", "gate clocked from", "registers", "registers mW", "gate mW", "open"], rows,
                   ["<", "<", ">", "<", ">", ">", ">", ">"])

    srams = sorted((instance for instance in level.netlist.instances if level.kind(instance) == "sram"), key=natural)
    if srams:
        lines.append("")
        lines.append("SRAM ports: selected share of workload cycles (csb low), clock pin source")
        rows = []
        for sram in srams:
            for port in ("0", "1"):
                rate, high = level.pin_activity(sram, f"csb{port}")
                source = level.clock_of[sram].get(f"clk{port}", ("?", ""))
                clock = "root" if source[0] == "root" else f"{source[0]} {source[1]}"
                rows.append([sram, level.netlist.instances[sram][0].replace("sky130_sram_", ""), f"csb{port}",
                             f"{100 * (1 - high):.2f}%", f"{rate / level.clock_rate:.4f}", clock])
        lines += table(["macro", "cell", "port", "selected", "csb toggles per clock edge", "clock"], rows,
                       ["<", "<", "<", ">", ">", "<"])
        sram_power = sum(level.power[sram][4] for sram in srams)
        lines.append(f"SRAM instances in instances.tsv: {len(srams)}, {mw(sram_power)} mW")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Power by unit and class from sign-off's power run")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF_DIR", "NETLIST"))
    parser.add_argument("--deeper", default="u_memories,u_map_control,u_packer",
                        help="units split one level further down")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    deeper = set(filter(None, arguments.deeper.split(",")))
    lines = []
    for name, signoff_dir, netlist in arguments.level:
        level = Level(name, signoff_dir, netlist, deeper, arguments.clock)
        lines += level_report(level)
    lines.append("Activity is sign-off's own: the toggle rate and time high of every pin in its workload simulation")
    lines.append("of the final netlist. A gate is open in a cycle in which its output clock pulses, so its open share")
    lines.append("is its output's toggle rate over the clock port's. A port is selected in a cycle in which csb is")
    lines.append("low, taken as the share of time that csb is low, since csb is registered and changes only at the")
    lines.append("rising edge in that simulation.")
    text = "\n".join(lines) + "\n"
    with open(arguments.output, "w") as out:
        out.write(text)


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    status = []

    # The trace recurses along the netlist's paths, deeper than the main thread's stack allows.
    def run():
        try:
            main()
            status.append(0)
        except SystemExit as exit:
            if exit.code not in (None, 0):
                print(exit.code, file=sys.stderr)
            status.append(1 if exit.code not in (None, 0) else 0)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()
    sys.exit(status[0] if status else 1)
