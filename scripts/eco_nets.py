#!/usr/bin/env python3
import argparse
import os
import random
import re
import sys
import time

CELL_PREFIX = "sky130_fd_sc_hd__"
MAX_SUPPORT = 28
PAIR_LIMIT = 200
WORD_VARIABLES = 20
SIMULATION_ROUNDS = 8
SIMULATION_SEED = 20261227

BUILD_DONE = "u_memories.u_builder.build_done"
COLUMN_ENABLE = "u_memories.u_builder.column_enable"
MBIST_STATE0 = "u_memories.u_mbist.state[0]"
MBIST_STATE1 = "u_memories.u_mbist.state[1]"
STATUS_BIT = "u_config.stage[1][7]"
STAGE1_BIT = "u_config.stage[1][{}]"
REPLY_BIT = "u_config.stage[2][7]"
STATUS_BITS = range(0, 24)
BIST_RUNNING_BIT = 4

# Command decode of pbc_config: the slot register holds command_valid, and slice 0 carries the word
SLOT_VALID = "u_ingress.slot0_valid"
SLOT_COMMAND = "u_ingress.slot0[22]"
COMMAND_SLICE = "u_slice0"
OP_REG_READ = 2
REG_STATUS = 0x40
OPCODE_LSB = 0
ADDRESS_LSB = 16


class Failure(Exception):
    pass


# CELL LIBRARY
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.evaluators = {}


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*"([^"]*)"\s*;')


def read_liberty(path):
    cells = {}
    stack = []
    cell = None
    pin = None
    with open(path) as handle:
        text = handle.read()
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, attribute, value = match.groups()
        argument = (argument or "").strip().strip('"')
        if group:
            stack.append(group)
            if group == "cell" and len(stack) == 2:
                cell = Cell(argument)
                cells[argument] = cell
            elif group == "pin" and len(stack) == 3 and cell is not None:
                pin = argument
            elif group in ("ff", "latch", "statetable") and len(stack) == 3 and cell is not None:
                cell.sequential = True
        elif close:
            if stack:
                finished = stack.pop()
                if finished == "pin" and len(stack) == 2:
                    pin = None
                elif finished == "cell" and len(stack) == 1:
                    cell = None
        elif attribute and pin is not None and len(stack) == 3:
            if attribute == "direction":
                if value == "input":
                    cell.inputs.append(pin)
                elif value == "output":
                    cell.outputs.setdefault(pin, None)
            elif attribute == "function":
                cell.outputs[pin] = value
    return cells


FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!()&|^*+'])")


def compile_function(text, inputs):
    """Liberty function to a Python expression over bit-parallel words, all ones in M."""
    tokens = FUNCTION_TOKEN.findall(text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(M ^ {primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise Failure(f"bad function {text!r}")
            result = inner
        elif token == "1":
            result = "M"
        elif token == "0":
            result = "0"
        elif token in inputs:
            result = token
        else:
            raise Failure(f"function {text!r} names {token}, which is no input")
        while peek() == "'":
            take()
            result = f"(M ^ {result})"
        return result

    def conjunction():
        terms = [primary()]
        while peek() not in (None, ")", "|", "+", "^"):
            if peek() in ("&", "*"):
                take()
            terms.append(primary())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [conjunction()]
        while peek() == "^":
            take()
            terms.append(conjunction())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [exclusive()]
        while peek() in ("|", "+"):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    expression = disjunction()
    if position != len(tokens):
        raise Failure(f"bad function {text!r}")
    return eval(f"lambda {', '.join(['M'] + inputs)}: {expression}")


def default_liberty():
    if os.environ.get("LIB_TYPICAL"):
        return os.environ["LIB_TYPICAL"]
    root = os.environ.get("PDK_ROOT", "/opt/pdk")
    return f"{root}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"


# NETLIST
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[\[\]{}(),;.:=]")


class Instance:
    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}


class Netlist:
    def __init__(self):
        self.ports = {}
        self.buses = {}
        self.aliases = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}

    def resolve(self, net):
        seen = set()
        while net in self.aliases:
            if net in seen:
                raise Failure(f"assign loop through {net}")
            seen.add(net)
            net = self.aliases[net]
        return net


def net_name(token):
    """Escaped identifiers keep their backslash, so a bus bit and an escaped name never meet."""
    return token.rstrip() if token.startswith("\\") else token


def read_netlist(path):
    with open(path) as handle:
        tokens = VERILOG_TOKEN.findall(handle.read())
    netlist = Netlist()
    position = 0

    def expression(start):
        token = tokens[start]
        if token == "{":
            bits = []
            index = start + 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = expression(index)
                bits.extend(part)
            return bits, index + 1
        if token == ")":
            return [], start
        if "'" in token:
            width, digits = token.split("'")
            value = int(digits[1:].replace("_", ""), {"b": 2, "h": 16, "d": 10}[digits[0].lower()])
            return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(width)))], start + 1
        name = net_name(token)
        if tokens[start + 1] == "[" and tokens[start + 3] == "]":
            return [f"{name}[{tokens[start + 2]}]"], start + 4
        if name in netlist.buses:
            high, low = netlist.buses[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)], start + 1
        return [name], start + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            position = tokens.index(";", position) + 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            span = None
            names = tokens[position + 1:end]
            if names and names[0] == "[":
                span = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                if name == ",":
                    continue
                if span is not None:
                    netlist.buses[net_name(name)] = span
                if token != "wire":
                    netlist.ports[net_name(name)] = (token, span)
            position = end + 1
        elif token == "assign":
            targets, index = expression(position + 1)
            if tokens[index] != "=":
                raise Failure(f"cannot read the assign statement at token {position}")
            sources, index = expression(index + 1)
            if len(targets) != len(sources) or tokens[index] != ";":
                raise Failure(f"cannot read the assign statement to {targets[0]}")
            netlist.aliases.update(zip(targets, sources))
            position = index + 1
        elif token == "endmodule":
            position += 1
        else:
            instance = Instance(net_name(tokens[position + 1]), token)
            netlist.instances[instance.name] = instance
            index = position + 3
            while tokens[index] != ")":
                if tokens[index] == ",":
                    index += 1
                    continue
                pin = tokens[index + 1]
                bits, index = expression(index + 3)
                index += 1
                if len(bits) == 1:
                    instance.pins[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
            position = index + 2

    # Assigned nets join their source, so that a feedthrough reads as one net
    for instance in netlist.instances.values():
        instance.pins = {pin: netlist.resolve(net) for pin, net in instance.pins.items()}
    return netlist


def connect(netlist, cells):
    for name, (direction, span) in netlist.ports.items():
        bits = [name] if span is None else [f"{name}[{bit}]" for bit in range(min(span), max(span) + 1)]
        for bit in bits:
            if direction == "input":
                netlist.driver[bit] = ("port", None)
            else:
                netlist.loads.setdefault(netlist.resolve(bit), []).append(("port", None))
    for instance in netlist.instances.values():
        cell = cells.get(instance.cell)
        for pin, net in instance.pins.items():
            if net.startswith("1'b"):
                continue
            if cell is not None and pin in cell.outputs:
                if net in netlist.driver:
                    raise Failure(f"net {odb_name(net)} has two drivers")
                netlist.driver[net] = (instance.name, pin)
            else:
                netlist.loads.setdefault(net, []).append((instance.name, pin))

    # Black-box pins whose net no cell drives are taken as the box's outputs
    for instance in netlist.instances.values():
        if instance.cell in cells:
            continue
        for pin, net in instance.pins.items():
            if net.startswith("1'b") or net in netlist.driver:
                continue
            netlist.driver[net] = (instance.name, pin)
            netlist.loads[net] = [load for load in netlist.loads.get(net, []) if load != (instance.name, pin)]


def odb_name(name):
    """Database form of a name: escaped brackets are backslashed, bus bits are not."""
    if name.startswith("\\"):
        return name[1:].replace("[", "\\[").replace("]", "\\]")
    return name


def is_buffer(cell):
    if cell is None or cell.sequential or len(cell.inputs) != 1 or not cell.outputs:
        return False
    return all(function in (cell.inputs[0], f"({cell.inputs[0]})") for function in cell.outputs.values())


def drive_strength(cell):
    match = re.search(r"_(\d+)$", cell)
    return int(match.group(1)) if match else 0


# REGISTERS AND DRIVERS
def find_register(netlist, cells, base):
    found = []
    for name, instance in netlist.instances.items():
        name = name.lstrip("\\")
        if (name == base or name.startswith(base + "$")) and instance.cell in cells and cells[instance.cell].sequential:
            found.append(instance)
    if not found:
        raise Failure(f"register {base} is missing")
    if len(found) > 1:
        raise Failure(f"register {base} is ambiguous: " + ", ".join(odb_name(i.name) for i in found))
    return found[0]


def pin_net(instance, pin, item):
    net = instance.pins.get(pin)
    if net is None or net.startswith("1'b"):
        raise Failure(f"{item}: {odb_name(instance.name)} has no net on {pin}")
    return net


def describe_driver(netlist, net):
    source = netlist.driver.get(net)
    if source is None:
        return "undriven"
    instance, pin = source
    if instance == "port":
        return "input port"
    return f"{netlist.instances[instance].cell.replace(CELL_PREFIX, '')} {odb_name(instance)}.{pin}"


# COMBINATIONAL CONES
class Cone:
    """Gates in topological order back to register outputs, ports and black-box outputs."""

    def __init__(self, netlist, cells, roots):
        self.netlist = netlist
        self.cells = cells
        self.gates = []
        self.leaves = {}
        self.nets = set()
        seen = set()
        for root in roots:
            stack = [(root, False)]
            while stack:
                net, expanded = stack.pop()
                if expanded:
                    self.gates.append(net)
                    continue
                if net in seen:
                    continue
                seen.add(net)
                self.nets.add(net)
                gate = self.gate_of(netlist, cells, net)
                if gate is None:
                    self.leaves[net] = leaf_variable(netlist, cells, net)
                    continue
                stack.append((net, True))
                instance, _ = gate
                for pin in cells[instance.cell].inputs:
                    source = instance.pins.get(pin)
                    if source is None:
                        raise Failure(f"{odb_name(instance.name)}.{pin} is unconnected")
                    if not source.startswith("1'b") and source not in seen:
                        stack.append((source, False))

    @staticmethod
    def gate_of(netlist, cells, net):
        if net.startswith("1'b"):
            return None
        source = netlist.driver.get(net)
        if source is None or source[0] == "port":
            return None
        instance = netlist.instances[source[0]]
        cell = cells.get(instance.cell)
        if cell is None or cell.sequential or cell.outputs.get(source[1]) is None:
            return None
        return instance, source[1]

    def evaluate(self, leaf_values, mask, nets=None):
        values = dict(leaf_values)
        wanted = self.gates if nets is None else [net for net in self.gates if net in nets]
        for net in wanted:
            instance, pin = self.netlist.driver[net]
            instance = self.netlist.instances[instance]
            cell = self.cells[instance.cell]
            arguments = []
            for name in cell.inputs:
                source = instance.pins[name]
                if source.startswith("1'b"):
                    arguments.append(mask if source == "1'b1" else 0)
                else:
                    arguments.append(values[source])
            values[net] = evaluator(cell, pin)(mask, *arguments)
        return values

    def fanin(self, net):
        """Nets and leaf variables of one net's own cone."""
        nets = set()
        variables = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in nets:
                continue
            nets.add(current)
            if current in self.leaves:
                variables.add(self.leaves[current][0])
                continue
            instance = self.netlist.instances[self.netlist.driver[current][0]]
            for name in self.cells[instance.cell].inputs:
                source = instance.pins[name]
                if not source.startswith("1'b"):
                    stack.append(source)
        return nets, variables


def evaluator(cell, pin):
    if pin not in cell.evaluators:
        cell.evaluators[pin] = compile_function(cell.outputs[pin], cell.inputs)
    return cell.evaluators[pin]


def leaf_variable(netlist, cells, net):
    """A leaf is a variable and a polarity: a flop's Q and Q_N share one state variable."""
    source = netlist.driver.get(net)
    if source is None:
        return (("net", net), False)
    instance, pin = source
    if instance == "port":
        return (("net", net), False)
    cell = cells.get(netlist.instances[instance].cell)
    if cell is not None and cell.sequential and pin in ("Q", "Q_N"):
        return (("state", instance), pin == "Q_N")
    return (("net", net), False)


def leaf_values(cone, variable_values, mask, default=None):
    values = {}
    for net, (variable, inverted) in cone.leaves.items():
        value = variable_values.get(variable, default)
        if value is None:
            raise Failure(f"no value for leaf {odb_name(net)}")
        values[net] = (mask ^ value) if inverted else value
    return values


def enumeration(variables):
    """Bit-parallel patterns that walk every assignment of the variables."""
    count = len(variables)
    size = 1 << count
    mask = (1 << size) - 1
    patterns = {}
    for index, variable in enumerate(variables):
        block = 1 << index
        word = ((1 << block) - 1) << block
        length = block * 2
        while length < size:
            word |= word << length
            length *= 2
        patterns[variable] = word & mask
    return patterns, mask


def ternary(cone, fixed):
    """Three-valued simulation with None for an unknown leaf; a known result holds for every leaf value."""
    values = {}
    for net, (variable, inverted) in cone.leaves.items():
        value = fixed.get(variable)
        values[net] = None if value is None else value ^ int(inverted)
    for net in cone.gates:
        instance, pin = cone.netlist.driver[net]
        instance = cone.netlist.instances[instance]
        cell = cone.cells[instance.cell]
        arguments = []
        for name in cell.inputs:
            source = instance.pins[name]
            arguments.append(int(source == "1'b1") if source.startswith("1'b") else values[source])
        unknown = [index for index, value in enumerate(arguments) if value is None]
        function = evaluator(cell, pin)
        results = set()
        for completion in range(1 << len(unknown)):
            trial = list(arguments)
            for bit, index in enumerate(unknown):
                trial[index] = (completion >> bit) & 1
            results.add(function(1, *trial) & 1)
            if len(results) == 2:
                break
        values[net] = results.pop() if len(results) == 1 else None
    return values


def live_variables(cone, values, target):
    """Variables that reach the target only through nets that the three-valued run left unknown."""
    variables = set()
    seen = set()
    stack = [target]
    while stack:
        net = stack.pop()
        if net in seen or values.get(net) is not None:
            continue
        seen.add(net)
        if net in cone.leaves:
            variables.add(cone.leaves[net][0])
            continue
        instance = cone.netlist.instances[cone.netlist.driver[net][0]]
        for name in cone.cells[instance.cell].inputs:
            source = instance.pins[name]
            if not source.startswith("1'b"):
                stack.append(source)
    return variables


def exhaustive(cone, target, free, fixed, property_check):
    """Walks every value of the free variables, the first WORD_VARIABLES of them in one word.

    property_check(values, assignment, mask) sees each word; leaves that are neither free nor
    fixed are held at 0, so the caller must know that the target does not depend on them.
    """
    if len(free) > MAX_SUPPORT:
        raise Failure(f"{odb_name(target)} has {len(free)} free variables, over {MAX_SUPPORT}")
    inner = free[:WORD_VARIABLES]
    outer = free[WORD_VARIABLES:]
    patterns, mask = enumeration(inner)
    nets, _ = cone.fanin(target)
    for index in range(1 << len(outer)):
        assignment = {variable: (mask if value else 0) for variable, value in fixed.items()}
        for bit, variable in enumerate(outer):
            assignment[variable] = mask if (index >> bit) & 1 else 0
        assignment.update(patterns)
        values = cone.evaluate(leaf_values(cone, assignment, mask, default=0), mask, nets)
        if not property_check(values, assignment, mask):
            return False
    return True


def pair_exhaustive(cone, first, second, free, literals):
    """Walks every value of the free variables: is (first AND second), each maybe inverted, the select?"""
    inner = free[:WORD_VARIABLES]
    outer = free[WORD_VARIABLES:]
    patterns, mask = enumeration(inner)
    nets = set(cone.fanin(first[0])[0]) | set(cone.fanin(second[0])[0])
    for index in range(1 << len(outer)):
        assignment = {}
        for bit, variable in enumerate(outer):
            assignment[variable] = mask if (index >> bit) & 1 else 0
        assignment.update(patterns)
        values = cone.evaluate(leaf_values(cone, assignment, mask, default=0), mask, nets)
        word_a = values[first[0]] ^ (mask if first[1] else 0)
        word_b = values[second[0]] ^ (mask if second[1] else 0)
        if word_a & word_b != reference_word(literals, assignment, mask):
            return False
    return True


def prove_under(cone, fixed, target, property_check, extra=()):
    """Holds the fixed variables, then walks the variables that can still reach the target."""
    values = ternary(cone, fixed)
    free = sorted(live_variables(cone, values, target) | set(extra), key=str)
    return exhaustive(cone, target, free, fixed, property_check), free, values.get(target)


def variable_label(variable):
    return odb_name(variable[1])


# ECO NETS
def find_eco_nets(netlist, cells):
    items = {}
    report = []

    def note(key, value, text):
        items[key] = value
        report.append(f"{key:28s} {text}")

    # Builder and BIST registers
    build_done = find_register(netlist, cells, BUILD_DONE)
    column_enable = find_register(netlist, cells, COLUMN_ENABLE)
    state0 = find_register(netlist, cells, MBIST_STATE0)
    state1 = find_register(netlist, cells, MBIST_STATE1)
    for register in (build_done, column_enable, state0, state1):
        if "RESET_B" not in register.pins or "SET_B" in register.pins:
            raise Failure(f"{odb_name(register.name)} ({register.cell}) is not a flop that resets to 0")

    results_end = pin_net(build_done, "D", "eco_results_end")
    note("eco_results_end", odb_name(results_end), f"{odb_name(results_end)}  driven by {describe_driver(netlist, results_end)}")
    for key, register in (("eco_mbist_state0", state0), ("eco_mbist_state1", state1),
                          ("eco_column_enable", column_enable), ("eco_build_done", build_done)):
        net = pin_net(register, "Q", key)
        note(key, odb_name(net), f"{odb_name(net)}  Q of {register.cell.replace(CELL_PREFIX, '')} {odb_name(register.name)}")
    reset = pin_net(build_done, "RESET_B", "eco_build_done_reset")
    note("eco_build_done_reset", odb_name(reset), f"{odb_name(reset)}  driven by {describe_driver(netlist, reset)}")
    scan_enable = pin_net(build_done, "SCE", "eco_build_done_scan_enable")
    note("eco_build_done_scan_enable", odb_name(scan_enable),
         f"{odb_name(scan_enable)}  driven by {describe_driver(netlist, scan_enable)}")

    # Next flop in the scan chain
    scan_loads = []
    buffers = []
    stack = [(pin_net(build_done, "Q", "eco_chain_next"), [])]
    while stack:
        net, path = stack.pop()
        for instance_name, pin in netlist.loads.get(net, []):
            if instance_name == "port":
                continue
            instance = netlist.instances[instance_name]
            cell = cells.get(instance.cell)
            if pin == "SCD" and cell is not None and cell.sequential:
                scan_loads.append((instance, pin, path))
            elif is_buffer(cell):
                buffers.append(instance)
                for output in cell.outputs:
                    if output in instance.pins:
                        stack.append((instance.pins[output], path + [instance]))
    if len(scan_loads) != 1:
        raise Failure(f"build_done's Q reaches {len(scan_loads)} SCD pins, not exactly one: " +
                      ", ".join(f"{odb_name(i.name)}.{p}" for i, p, _ in scan_loads))
    chain, chain_pin, chain_path = scan_loads[0]
    through = " through " + " ".join(f"{b.cell.replace(CELL_PREFIX, '')} {odb_name(b.name)}" for b in chain_path) \
        if chain_path else " directly"
    items["eco_chain_next"] = (odb_name(chain.name), chain_pin)
    items["eco_chain_buffered"] = int(bool(chain_path))
    report.append(f"{'eco_chain_next':28s} {odb_name(chain.name)}.{chain_pin}  {chain.cell.replace(CELL_PREFIX, '')}, "
                  f"reached{through}; {len(buffers)} buffer(s) on build_done's Q")

    # Reply register bit
    status_bit = find_register(netlist, cells, STATUS_BIT)
    status_d = pin_net(status_bit, "D", "eco_status_bit_d")
    capture_enable = pin_net(status_bit, "DE", "eco_status_bit") if "DE" in status_bit.pins else None
    kind = status_bit.cell.replace(CELL_PREFIX, "")
    kind += f", capture enable DE on {odb_name(capture_enable)}" if capture_enable else ", hold path inside D"
    note("eco_status_bit", odb_name(status_bit.name), f"{odb_name(status_bit.name)}  {kind}")
    note("eco_status_bit_d", odb_name(status_d), f"{odb_name(status_d)}  driven by {describe_driver(netlist, status_d)}")

    # The reply's bit 7 at depth 2, where the change ORs in the flag sampled with a STATUS read
    reply_bit = find_register(netlist, cells, REPLY_BIT)
    reply_d = pin_net(reply_bit, "D", "eco_reply_bit_d")
    enable = f", capture enable DE on {odb_name(reply_bit.pins['DE'])}" if "DE" in reply_bit.pins else ", hold path inside D"
    note("eco_reply_bit", odb_name(reply_bit.name), f"{odb_name(reply_bit.name)}  {reply_bit.cell.replace(CELL_PREFIX, '')}{enable}")
    note("eco_reply_bit_d", odb_name(reply_d), f"{odb_name(reply_d)}  driven by {describe_driver(netlist, reply_d)}")

    select, select_report, proved, inverted, pairs = find_select(netlist, cells, status_d, capture_enable)
    items["eco_status_select_pairs"] = tuple(
        f"{odb_name(a)} {invert_a} {odb_name(b)} {invert_b}" for a, invert_a, b, invert_b in pairs)
    note("eco_status_select", odb_name(select), select_report)
    items["eco_status_selects"] = tuple(odb_name(net) for net in proved)
    items["eco_status_selects_inverted"] = tuple(odb_name(net) for net in inverted)
    report.append(f"{'eco_status_selects':28s} {', '.join(odb_name(net) for net in proved)}")
    report.append(f"{'eco_status_selects_inverted':28s} {', '.join(odb_name(net) for net in inverted) or 'none'}")
    return items, report


def reference_literals(netlist, cells):
    """The one assignment under which a register read of STATUS is captured into stage[1]."""
    literals = {}
    for base in (SLOT_VALID, SLOT_COMMAND):
        register = find_register(netlist, cells, base)
        literals[("state", register.name)] = 1
    slice_instance = netlist.instances.get(COMMAND_SLICE)
    if slice_instance is None:
        raise Failure(f"instance {COMMAND_SLICE} is missing")
    fields = [(OPCODE_LSB + bit, (OP_REG_READ >> bit) & 1) for bit in range(4)]
    fields += [(ADDRESS_LSB + bit, (REG_STATUS >> bit) & 1) for bit in range(8)]
    for bit, value in fields:
        net = slice_instance.pins.get(f"cmd_word[{bit}]")
        if net is None or net.startswith("1'b"):
            raise Failure(f"{COMMAND_SLICE}.cmd_word[{bit}] is unconnected")
        leaf = leaf_variable(netlist, cells, net)
        source = netlist.driver.get(net, ("port",))[0]
        if source == "port" or netlist.instances[source].cell in cells:
            raise Failure(f"{COMMAND_SLICE}.cmd_word[{bit}] ({odb_name(net)}) is driven by a cell or a port, not by the slice")
        literals[leaf[0]] = value
    return literals


def reference_word(literals, patterns, mask):
    word = mask
    for variable, value in literals.items():
        pattern = patterns[variable]
        word &= pattern if value else mask ^ pattern
    return word


def find_select(netlist, cells, status_d, capture_enable):
    started = time.time()
    roots = []
    for bit in STATUS_BITS:
        try:
            register = find_register(netlist, cells, STAGE1_BIT.format(bit))
        except Failure:
            if bit in (6, 7, BIST_RUNNING_BIT):
                raise
            print(f"select search: no register for stage[1][{bit}], its cone is left out")
            continue
        roots.append(pin_net(register, "D", "STATUS cone"))
    cone = Cone(netlist, cells, roots)
    literals = reference_literals(netlist, cells)
    variables = sorted({variable for variable, _ in cone.leaves.values()}, key=str)
    missing = [variable_label(v) for v in literals if v not in variables]
    if missing:
        raise Failure("the STATUS cones do not reach " + ", ".join(missing))

    # Random simulation: the decode walks all its values in each round, every other leaf is random
    decode = sorted(literals, key=str)
    patterns, mask = enumeration(decode)
    width = mask.bit_length()
    for variable in decode:
        pattern = patterns[variable]
        for _ in range(SIMULATION_ROUNDS - 1):
            patterns[variable] = (patterns[variable] << width) | pattern
    mask = (1 << (width * SIMULATION_ROUNDS)) - 1
    generator = random.Random(SIMULATION_SEED)
    for variable in variables:
        if variable not in patterns:
            patterns[variable] = generator.getrandbits(mask.bit_length())
    simulated = cone.evaluate(leaf_values(cone, patterns, mask), mask)
    reference = reference_word(literals, patterns, mask)
    candidates = [net for net in cone.nets if simulated.get(net) == reference]
    complements = [net for net in cone.nets if simulated.get(net) == mask ^ reference]
    print(f"select search: {len(cone.gates)} gates, {len(variables)} leaf variables, "
          f"{mask.bit_length()} patterns, {len(candidates)} candidate(s) "
          f"in {time.time() - started:.1f} s")
    if not candidates:
        hint = ""
        if complements:
            hint = "; nets equal to its complement: " + ", ".join(odb_name(n) for n in sorted(complements))
        raise Failure("no net in the STATUS cones equals command_valid & opcode == 2 & address[7:0] == 0x40" + hint)

    # Exhaustive proof over each candidate's support joined with the decode
    proved = []
    undecided = []
    for net in sorted(candidates):
        _, support = cone.fanin(net)
        union = sorted(support | set(decode), key=str)
        if len(union) > MAX_SUPPORT:
            undecided.append(net)
            print(f"  {odb_name(net)}: support of {len(union)} variables, over {MAX_SUPPORT}, left undecided")
            continue
        if exhaustive(cone, net, union, {},
                      lambda values, assignment, mask: values[net] == reference_word(literals, assignment, mask)):
            proved.append(net)
            print(f"  {odb_name(net)}: equal over all {1 << len(union)} values of its {len(union)} support variables")
        else:
            print(f"  {odb_name(net)}: passed simulation but differs in the exhaustive run "
                  f"over its {len(union)} support variables")
    if not proved:
        raise Failure("no candidate select net was proved equal to the reference")

    # Pairs of nets whose AND is the select, each net taken as it is or inverted, for a select
    # built from two spare gates where no equal net can be reached
    implied = []
    for net in cone.nets:
        value = simulated.get(net)
        if value is None:
            continue
        if value in (reference, mask ^ reference):
            continue
        if value & reference == reference and value != mask:
            implied.append((net, 0, value))
        elif (mask ^ value) & reference == reference and value != 0:
            implied.append((net, 1, mask ^ value))
    implied.sort(key=lambda entry: str(entry[0]))
    pairs = []
    for first in range(len(implied)):
        for second in range(first + 1, len(implied)):
            if implied[first][2] & implied[second][2] != reference:
                continue
            (net_a, invert_a, _), (net_b, invert_b, _) = implied[first], implied[second]
            nets_a, support_a = cone.fanin(net_a)
            nets_b, support_b = cone.fanin(net_b)
            union = sorted(support_a | support_b | set(decode), key=str)
            if len(union) > MAX_SUPPORT:
                continue
            if pair_exhaustive(cone, (net_a, invert_a), (net_b, invert_b), union, literals):
                pairs.append((net_a, invert_a, net_b, invert_b))
            if len(pairs) >= PAIR_LIMIT:
                break
        if len(pairs) >= PAIR_LIMIT:
            break
    print(f"  {len(pairs)} pair(s) of nets proved to give the select as their AND, from {len(implied)} nets that it implies")

    # Nets equal to the select's complement, for a mux with its inputs swapped
    inverted = []
    for net in sorted(complements):
        _, support = cone.fanin(net)
        union = sorted(support | set(decode), key=str)
        if len(union) > MAX_SUPPORT:
            continue
        if exhaustive(cone, net, union, {},
                      lambda values, assignment, mask: values[net] == mask ^ reference_word(literals, assignment, mask)):
            inverted.append(net)
            print(f"  {odb_name(net)}: equal to the complement over all {1 << len(union)} values")
    if undecided:
        print("  the select is taken from the proved nets only")

    # Strongest driver among equal nets
    def strength(net):
        instance = netlist.instances[netlist.driver[net][0]]
        return (-drive_strength(instance.cell), len(netlist.loads.get(net, [])), net)
    proved.sort(key=strength)
    select = proved[0]
    if len(proved) > 1:
        print("  equal nets, strongest driver first, then fewest loads: " + ", ".join(
            f"{odb_name(n)} ({describe_driver(netlist, n)})" for n in proved))

    # D_old must be 0 in the one assignment where the select is 1
    status_cone = Cone(netlist, cells, [status_d])
    fixed = dict(literals)
    holds, free, known = prove_under(status_cone, fixed, status_d,
                                     lambda values, assignment, mask: values[status_d] == 0)
    if not holds:
        raise Failure(f"{odb_name(status_d)} (D_old) is not 0 whenever the select is 1")
    how = "three-valued run gives 0" if known == 0 else f"exhaustive over {len(free)} free variables"
    print(f"  D_old {odb_name(status_d)} is 0 whenever the select is 1 ({how}, "
          f"{len(status_cone.gates)} gates in its cone)")

    # An enable flop must capture whenever the select is 1
    if capture_enable:
        enable_cone = Cone(netlist, cells, [capture_enable])
        holds, free, _ = prove_under(enable_cone, fixed, capture_enable,
                                     lambda values, assignment, mask: values[capture_enable] == mask)
        if not holds:
            raise Failure(f"DE net {odb_name(capture_enable)} is not 1 whenever the select is 1")
        print(f"  DE {odb_name(capture_enable)} is 1 whenever the select is 1 (exhaustive over {len(free)} variables)")

    # The STATUS read also carries bist_running, which must be state[0] | state[1] as the abandon term assumes
    running_register = find_register(netlist, cells, STAGE1_BIT.format(BIST_RUNNING_BIT))
    running_d = pin_net(running_register, "D", "bist_running check")
    running_cone = Cone(netlist, cells, [running_d])
    state_variables = [("state", find_register(netlist, cells, base).name) for base in (MBIST_STATE0, MBIST_STATE1)]

    def running_check(values, assignment, mask):
        expected = 0
        for variable in state_variables:
            expected |= assignment[variable]
        return values[running_d] == expected

    holds, free, _ = prove_under(running_cone, fixed, running_d, running_check, extra=state_variables)
    if not holds:
        raise Failure("under the select, stage[1][4].D is not state[0] | state[1], so the abandon term is in doubt")
    print(f"  under the select, stage[1][4].D equals state[0] | state[1] (exhaustive over {len(free)} variables)")

    loads = ", ".join(f"{odb_name(i)}.{p}" for i, p in netlist.loads.get(select, []))
    return select, f"{odb_name(select)}  driven by {describe_driver(netlist, select)}; loads {loads}", proved, inverted, pairs


# TCL OUTPUT
def tcl_word(text):
    if any(character in text for character in "{}\n"):
        raise Failure(f"name {text!r} cannot be braced in Tcl")
    return "{" + text + "}"


def write_tcl(path, items):
    lines = []
    for key, value in items.items():
        if isinstance(value, tuple):
            lines.append(f"set {key} [list {' '.join(tcl_word(part) for part in value)}]")
        elif isinstance(value, int):
            lines.append(f"set {key} {value}")
        else:
            lines.append(f"set {key} {tcl_word(value)}")
    temporary = path + ".partial"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, path)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", default=default_liberty())
    arguments = parser.parse_args()
    started = time.time()
    try:
        cells = {name: cell for name, cell in read_liberty(arguments.liberty).items() if name.startswith(CELL_PREFIX)}
        if not cells:
            raise Failure(f"no {CELL_PREFIX} cells in {arguments.liberty}")
        netlist = read_netlist(arguments.netlist)
        connect(netlist, cells)
        print(f"read {len(netlist.instances)} instances in {time.time() - started:.1f} s")
        items, report = find_eco_nets(netlist, cells)
    except (Failure, OSError) as error:
        if os.path.exists(arguments.output):
            os.remove(arguments.output)
        print(f"eco_nets: FAIL: {error}", file=sys.stderr)
        return 1
    print("\n".join(report))
    for line in write_tcl(arguments.output, items):
        print(line)
    print(f"eco_nets: done in {time.time() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
