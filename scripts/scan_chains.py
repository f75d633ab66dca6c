#!/usr/bin/env python3
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|[(){},;.:]")
OUTPUT_PINS = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|clkbuf|dlygate4sd[123]|clkdlybuf4s[0-9]+|dlymetal6s[246]s)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|clkinvlp|bufinv)_\d+$")
PARTITION = "pbc_slice"
MAX_LENGTH = 1000


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name -> (direction, width)
        self.instances = {}  # name -> (cell, {pin: [bits, most significant first]})


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def parse(path):
    text = open(path).read()
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0
    module = None

    def bits(start):
        """One connection expression from tokens[start]: returns (list of net bits, next position)."""
        if tokens[start] == "{":
            result = []
            index = start + 1
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                part, index = bits(index)
                result.extend(part)
            return result, index + 1
        name = unescape(tokens[start])
        if tokens[start + 1] == "[" and tokens[start + 3] == "]":
            return [f"{name}[{tokens[start + 2]}]"], start + 4
        if "'" in name:
            width = int(name.split("'")[0])
            return [name] * width, start + 1
        if name in module.ports and module.ports[name][1] > 1:
            width = module.ports[name][1]
            return [f"{name}[{bit}]" for bit in range(width - 1, -1, -1)], start + 1
        return [name], start + 1

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout"):
            width = 1
            position += 1
            if tokens[position] == "[":
                width = int(tokens[position + 1]) - int(tokens[position + 3]) + 1
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    module.ports[unescape(tokens[position])] = (token, width)
                position += 1
            position += 1
        elif token == "wire":
            position = tokens.index(";", position) + 1
        elif token == "assign":
            raise SystemExit(f"{path}: assign statements are not expected in a layout netlist")
        elif module is not None and tokens[position + 2] == "(":
            cell = token
            name = unescape(tokens[position + 1])
            pins = {}
            position += 3
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    if tokens[position + 3] == ")":
                        pins[pin] = []
                        position += 4
                    else:
                        pins[pin], position = bits(position + 3)
                        position += 1
                else:
                    position += 1
            module.instances[name] = (cell, pins)
            position += 2
        else:
            position += 1
    return modules


class Netlist:
    def __init__(self, module, partition=None):
        self.module = module
        self.partition = partition
        self.drivers = {}
        for name, (cell, pins) in module.instances.items():
            for pin, nets in pins.items():
                if self.is_output(cell, pin):
                    width = len(nets)
                    for index, net in enumerate(nets):
                        pin_bit = f"{pin}[{width - 1 - index}]" if width > 1 else pin
                        self.drivers[net] = (name, cell, pin_bit)

    def is_output(self, cell, pin):
        if partition_cell(cell):
            return self.partition.ports[pin][0] == "output"
        return pin in OUTPUT_PINS

    def connection(self, instance, pin_bit):
        pins = self.module.instances[instance][1]
        match = re.fullmatch(r"(\w+)\[(\d+)\]", pin_bit)
        if match and match.group(1) in pins:
            nets = pins[match.group(1)]
            return nets[len(nets) - 1 - int(match.group(2))]
        nets = pins.get(pin_bit, [])
        return nets[0] if nets else None


def partition_cell(cell):
    return cell == PARTITION


def is_scan_flop(cell, pins):
    return "SCD" in pins and "SCE" in pins and not cell.startswith("sky130_fd_sc_hd__sdlclkp")


# A spare flop stands on no chain, with its scan pins on its cluster's tie net, until an ECO uses it.
def is_unused_spare(name, pins):
    return name.startswith("spare_") and re.fullmatch(r"spare_c\d+_low", pins.get("SCD", [""])[0] or "") is not None


# A chain is followed backward from its scan_out bit, through buffers and inverters and from each scan
# flop to its SCD net, until it reaches a scan_in bit. At the top a chain that leaves a slice instance
# goes on through that slice's own chain. Returns the flops from scan_in on, the inversion and a fault.
def trace(netlist, index, partition_chains=None):
    flops = []
    inverted = False
    net = f"scan_out[{index}]"
    seen = set()
    while True:
        if net in seen:
            return flops[::-1], inverted, f"loop at net {net}"
        seen.add(net)
        if net == f"scan_in[{index}]":
            return flops[::-1], inverted, None
        if re.fullmatch(r"scan_in\[\d+\]", net):
            return flops[::-1], inverted, f"reaches {net}, not scan_in[{index}]"
        if net not in netlist.drivers:
            return flops[::-1], inverted, f"net {net} has no driver"
        instance, cell, pin = netlist.drivers[net]
        pins = netlist.module.instances[instance][1]
        if partition_cell(cell):
            match = re.fullmatch(r"scan_out\[(\d+)\]", pin)
            if not match:
                return flops[::-1], inverted, f"reaches {instance}.{pin}"
            inner = int(match.group(1))
            inner_flops, inner_inverted, fault = partition_chains[inner]
            if fault:
                return flops[::-1], inverted, f"{instance} chain {inner}: {fault}"
            flops.extend((instance, flop) for _, flop in reversed(inner_flops))
            inverted ^= inner_inverted
            net = netlist.connection(instance, f"scan_in[{inner}]")
        elif is_scan_flop(cell, pins):
            if pin not in ("Q", "Q_N"):
                return flops[::-1], inverted, f"reaches {instance}.{pin}"
            flops.append((None, instance))
            inverted ^= pin == "Q_N"
            net = pins["SCD"][0]
        elif BUFFER.match(cell):
            net = pins["A"][0]
        elif INVERTER.match(cell):
            inverted = not inverted
            net = pins["A"][0]
        else:
            return flops[::-1], inverted, f"reaches {cell} {instance}.{pin}"


# Follows a scan enable pin back through buffers to the port that drives it.
def enable_source(netlist, net):
    inverted = False
    while net not in netlist.module.ports:
        if net not in netlist.drivers:
            return f"undriven net {net}"
        instance, cell, _ = netlist.drivers[net]
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return f"{cell} {instance}"
        inverted ^= bool(INVERTER.match(cell))
        net = netlist.module.instances[instance][1]["A"][0]
    return f"~{net}" if inverted else net


def check_enables(netlist, label):
    faults = []
    counts = {"flops": 0, "clock gates": 0}
    for name, (cell, pins) in netlist.module.instances.items():
        ports = [pin for pin in ("SCE", "scan_en") if pin in pins]
        if not ports or is_unused_spare(name, pins):
            continue
        source = enable_source(netlist, pins[ports[0]][0])
        if source != "scan_en":
            faults.append(f"{label}: {name}.{ports[0]} is driven from {source}, not scan_en")
        elif cell.startswith("sky130_fd_sc_hd__sdlclkp"):
            counts["clock gates"] += 1
        elif is_scan_flop(cell, pins):
            counts["flops"] += 1
    print(f"{label}: scan_en drives the scan enable of {counts['flops']} flops and the test enable of "
          f"{counts['clock gates']} clock gates")
    return faults


def read_chains(top_path, slice_path):
    slice_module = parse(slice_path)[PARTITION]
    top_module = parse(top_path)["pbc"]
    top_text = open(top_path).read()
    slice_netlist = Netlist(slice_module)
    top_netlist = Netlist(top_module, slice_module)
    slice_chains = [trace(slice_netlist, chain) for chain in range(slice_module.ports["scan_out"][1])]
    top_chains = [trace(top_netlist, chain, slice_chains) for chain in range(top_module.ports["scan_out"][1])]
    return slice_netlist, top_netlist, slice_chains, top_chains, top_text


# Checks every chain against the scan targets and returns one row per chain and the faults.
def check_chains(slice_netlist, top_netlist, slice_chains, top_chains):
    # CHAINS
    rows = []
    faults = []
    top_stitched = set()
    for chain, (flops, inverted, fault) in enumerate(top_chains):
        owners = sorted({owner for owner, _ in flops if owner})
        own_flops = [flop for owner, flop in flops if not owner]
        top_stitched.update(own_flops)
        if len(owners) > 1 or (owners and own_flops):
            fault = fault or f"crosses a partition boundary ({', '.join(owners + (['top'] if own_flops else []))})"
        if len(flops) > MAX_LENGTH:
            fault = fault or f"{len(flops)} flops, more than {MAX_LENGTH}"
        level = owners[0] if owners and not own_flops else "top"
        names = [f"{owner}/{flop}" if owner else flop for owner, flop in flops] or ["-"]
        rows.append((chain, level, len(flops), int(inverted), names[0], names[-1]))
        if fault:
            faults.append(f"chain {chain}: {fault}")

    # FLOPS ON NO CHAIN
    slice_stitched = set()
    for flops, _, _ in slice_chains:
        slice_stitched.update(flop for _, flop in flops)
    for netlist, stitched in ((slice_netlist, slice_stitched), (top_netlist, top_stitched)):
        module = netlist.module
        every = {name for name, (cell, pins) in module.instances.items()
                 if is_scan_flop(cell, pins) and not is_unused_spare(name, pins)}
        off = sorted(every - stitched)
        if off:
            faults.append(f"{module.name}: {len(off)} scan flops on no chain, first {off[0]}")

    # SCAN ENABLE
    faults += check_enables(slice_netlist, PARTITION)
    faults += check_enables(top_netlist, "pbc")
    return rows, faults


def list_chains(top_path, slice_path, output):
    slice_netlist, top_netlist, slice_chains, top_chains, _ = read_chains(top_path, slice_path)
    rows, faults = check_chains(slice_netlist, top_netlist, slice_chains, top_chains)

    with open(output, "w") as file:
        file.write("# chain level length inverted first_flop last_flop\n")
        for row in rows:
            file.write(" ".join(str(field) for field in row) + "\n")
    for row in rows:
        print(f"chain {row[0]:2d} {row[1]:9s} {row[2]:4d} flops, first {row[4]}, last {row[5]}")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(rows)} chains, {sum(row[2] for row in rows)} flops, {len(faults)} faults")
    return 1 if faults else 0


# Follows a net back through buffers and inverters. Returns the net where that path starts and
# whether it inverts.
def back_through_buffers(netlist, net):
    inverted = False
    while net in netlist.drivers:
        instance, cell, _ = netlist.drivers[net]
        if INVERTER.match(cell):
            inverted = not inverted
        elif not BUFFER.match(cell):
            break
        net = netlist.module.instances[instance][1]["A"][0]
    return net, inverted


# Inversion from the level's scan input to the stored value of each flop of one chain, in shift
# order, and the inversion on to the chain's scan output.
def flop_inversions(netlist, flops, scan_out):
    inversions = []
    previous = None
    for flop in flops:
        source, inverted = back_through_buffers(netlist, netlist.module.instances[flop][1]["SCD"][0])
        if previous is not None:
            driver, _, pin = netlist.drivers.get(source, (None, None, None))
            if driver != previous:
                raise SystemExit(f"{flop} does not shift from {previous}")
            inverted ^= inversions[-1] ^ (pin == "Q_N")
        inversions.append(inverted)
        previous = flop
    source, inverted = back_through_buffers(netlist, scan_out)
    driver, _, pin = netlist.drivers.get(source, (None, None, None))
    if driver != previous:
        raise SystemExit(f"{scan_out} is not driven from {previous}")
    return inversions, inverted ^ inversions[-1] ^ (pin == "Q_N")


# Writes every chain with its scan pins, its length and its flops in shift order, for the test team.
def describe_chains(top_path, slice_path, output):
    slice_netlist, top_netlist, slice_chains, top_chains, _ = read_chains(top_path, slice_path)
    rows, faults = check_chains(slice_netlist, top_netlist, slice_chains, top_chains)
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    # CHAINS BY LEVEL
    # A slice's chain is found among the slice's own chains by its flops. Its inversions add to
    # those of the top's wires between the top's scan ports and the slice's pins.
    slice_order = {tuple(flop for _, flop in flops): index for index, (flops, _, _) in enumerate(slice_chains)}
    chains = []
    for chain, (flops, inverted, _) in enumerate(top_chains):
        if not flops:
            raise SystemExit(f"chain {chain} holds no flop")
        owner = flops[0][0]
        names = tuple(flop for _, flop in flops)
        if owner is None:
            inversions, total = flop_inversions(top_netlist, names, f"scan_out[{chain}]")
            pins = (f"scan_in[{chain}]", "-", f"scan_out[{chain}]", "-")
            paths = names
            cells = [top_netlist.module.instances[flop][0] for flop in names]
        else:
            inner = slice_order[names]
            inner_inversions, inner_total = flop_inversions(slice_netlist, names, f"scan_out[{inner}]")
            source, entry = back_through_buffers(top_netlist, top_netlist.connection(owner, f"scan_in[{inner}]"))
            if source != f"scan_in[{chain}]":
                raise SystemExit(f"{owner}/scan_in[{inner}] is not driven from scan_in[{chain}]")
            inversions = [entry ^ value for value in inner_inversions]
            total = entry ^ inner_total ^ back_through_buffers(top_netlist, f"scan_out[{chain}]")[1]
            pins = (f"scan_in[{chain}]", f"{owner}/scan_in[{inner}]", f"scan_out[{chain}]", f"{owner}/scan_out[{inner}]")
            paths = [f"{owner}/{flop}" for flop in names]
            cells = [slice_netlist.module.instances[flop][0] for flop in names]
        if total != inverted:
            raise SystemExit(f"chain {chain}: the flops' inversions do not add up to the chain's")
        level = PARTITION if owner else "pbc"
        chains.append((chain, level, owner or "pbc", pins, int(inverted), list(zip(paths, cells, inversions))))

    with open(output, "w") as file:
        file.write(f"# Scan chains of pbc, written by scripts/scan_chains.py from {top_path} and {slice_path}\n")
        file.write(f"# {len(chains)} chains, {sum(len(chain[5]) for chain in chains)} flops. Every flop shifts on the "
                   "rising edge of clk while scan_en and test_mode are 1.\n")
        file.write("# Flops are listed from scan_in to scan_out: after as many shift cycles as the chain is long, "
                   "the bit shifted in first stands in the last flop listed.\n")
        file.write("# inverted: on a chain line, scan_out gives the complement of the bit shifted in; on a flop line, "
                   "the flop holds the complement of the bit shifted in\n")
        for chain, level, instance, (scan_in, slice_in, scan_out, slice_out), inverted, flops in chains:
            file.write(f"\nchain {chain} level {level} instance {instance} length {len(flops)} inverted {inverted}\n")
            file.write(f"scan_in {scan_in} {slice_in}\n")
            file.write(f"scan_out {scan_out} {slice_out}\n")
            file.write("# position inverted cell flop\n")
            for position, (path, cell, flop_inverted) in enumerate(flops):
                file.write(f"{position} {int(flop_inverted)} {cell} {path}\n")
    for chain, level, instance, pins, inverted, flops in chains:
        print(f"chain {chain:2d} {instance:8s} {pins[0]:12s} {pins[2]:13s} {len(flops):4d} flops, "
              f"{sum(flop[2] for flop in flops)} inverted")
    print(f"{len(chains)} chains, {sum(len(chain[5]) for chain in chains)} flops described")
    return 0


def instance_pattern(name):
    token = name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "
    return re.compile(r"\s" + re.escape(token) + r"\s*\(")


# Writes a copy of the top netlist in which the middle flop of one of the top's own chains takes the
# SCD net of the flop before it, so that the chain skips that flop and is one flop short.
def break_chain(top_path, slice_path, chain, output):
    _, _, _, top_chains, text = read_chains(top_path, slice_path)
    flops, _, fault = top_chains[chain]
    if fault or any(owner for owner, _ in flops):
        raise SystemExit(f"chain {chain} is not an intact chain of the top's own flops")
    skipped = flops[len(flops) // 2 - 1][1]
    changed = flops[len(flops) // 2][1]
    connections = []
    for name in (skipped, changed):
        start = instance_pattern(name).search(text).end()
        opening = text.index(".SCD(", start) + len(".SCD(")
        closing = text.index(")", opening)
        connections.append((opening, closing))
    (skipped_open, skipped_close), (changed_open, changed_close) = connections
    text = text[:changed_open] + text[skipped_open:skipped_close] + text[changed_close:]
    with open(output, "w") as file:
        file.write(text)
    print(f"chain {chain}: {changed} now shifts from the SCD net of {skipped}, which leaves the chain "
          f"({len(flops)} flops become {len(flops) - 1})")
    return 0


def main():
    usage = ("usage: scan_chains.py list TOP_NETLIST SLICE_NETLIST CHAINS_FILE\n"
             "       scan_chains.py describe TOP_NETLIST SLICE_NETLIST DESCRIPTION_FILE\n"
             "       scan_chains.py break TOP_NETLIST SLICE_NETLIST CHAIN NETLIST_COPY")
    if len(sys.argv) == 5 and sys.argv[1] == "list":
        return list_chains(*sys.argv[2:])
    if len(sys.argv) == 5 and sys.argv[1] == "describe":
        return describe_chains(*sys.argv[2:])
    if len(sys.argv) == 6 and sys.argv[1] == "break":
        return break_chain(sys.argv[2], sys.argv[3], int(sys.argv[4]), sys.argv[5])
    raise SystemExit(usage)


if __name__ == "__main__":
    sys.exit(main())
