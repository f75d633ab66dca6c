#!/usr/bin/env python3
import collections
import re
import sys

# GROUPS
# Each bus that the wire budget lists falls into the first group whose pattern matches its driver.
GROUPS = [
    ("packer inputs", r"^u_slice\d/norm_"),
    ("lane groups", r"^(u_packer|lane group|packer logic)"),
    ("join", r"^(u_slice\d/raw_|u_join|join logic)"),
    ("settings", r"^u_config\.(cfg_|active_|pending_|hot_limit|u_active|u_pending)"),
    ("commands", r"^(u_config\.stage|u_slice\d/cmd_word|configuration logic)"),
    ("taps", r"^u_slice\d/tap_data"),
    ("memory column", r"^(u_memories\.u_column|memory column)"),
    ("builder sequencer", r"^(u_memories\.u_builder|builder sequencer)"),
    ("ambient control", r"^(u_memories\.u_ambient_control|ambient control|u_memories\.read_macro)"),
    ("BIST", r"^(u_memories\.u_mbist|BIST)"),
    ("map control", r"^(u_map_control|map column|map control)"),
    ("ingress", r"^(u_ingress|ingress)"),
    ("clock, reset, test", r"^(port (clk|rst_n|scan|test)|clock tree|reset)"),
    ("pins", r"^(port pix|u_slice\d/mp_|u_slice\d/scan_out)"),
]


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: bus_groups.py WIRE_BUDGET_LOG [CUT_TEXT ...]")
    groups = collections.OrderedDict()
    totals = {}
    cut = None
    listed = 0
    for line in open(sys.argv[1]):
        match = re.match(r"^CUT (.*?), (vertical|horizontal) line", line)
        if match:
            cut = match.group(1)
            groups[cut] = collections.Counter()
            continue
        match = re.match(r"^  nets\s+(\d+)", line)
        if match and cut:
            totals[cut] = int(match.group(1))
        match = re.match(r"^  bus\s+(\d+)\s+(.*)$", line)
        if match and cut:
            listed += 1
            count, label = int(match.group(1)), match.group(2)
            for name, pattern in GROUPS:
                if re.search(pattern, label):
                    groups[cut][name] += count
                    break
            else:
                groups[cut]["other"] += count

    # A log without bus lines was written without WIRE_BUDGET_BUSES and cannot be grouped.
    if not groups or not listed:
        sys.exit("bus groups: FAIL no cuts or no bus lines in " + sys.argv[1])
    for cut, counts in groups.items():
        if len(sys.argv) > 2 and not any(text in cut for text in sys.argv[2:]):
            continue
        if sum(counts.values()) != totals.get(cut):
            sys.exit(f"bus groups: FAIL {cut}: the buses add up to {sum(counts.values())}, not {totals.get(cut)}; "
                     "run the wire budget with WIRE_BUDGET_BUSES large enough to list every bus")
        print(f"{cut}: {totals[cut]} nets: " + ", ".join(f"{name} {count}" for name, count in counts.most_common()))


main()
