import re
import sys

base_def, eco_def, routed_list, out_def = sys.argv[1:]


def net_entries(text):
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    body = text[text.index("\n", start + 1) + 1:end + 1]
    entries = {}
    order = []
    for entry in re.split(r"(?m)^(?=    - )", body):
        if not entry.strip():
            continue
        name = entry.split()[1]
        entries[name] = entry
        order.append(name)
    return start, end, entries, order


base_text = open(base_def).read()
eco_text = open(eco_def).read()
routed = {line.strip() for line in open(routed_list) if line.strip()}
_, _, base_entries, _ = net_entries(base_text)
start, end, eco_entries, order = net_entries(eco_text)

# The ECO's own nets keep the ECO's wires, every other net the base's
restored = 0
kept = 0
entries = []
for name in order:
    entry = eco_entries[name]
    if name in routed or name not in base_entries:
        kept += 1
    else:
        if base_entries[name] != entry:
            restored += 1
        entry = base_entries[name]
    entries.append(entry)
header_end = eco_text.index("\n", start + 1) + 1
text = eco_text[:header_end] + "".join(entries) + eco_text[end + 1:]
open(out_def, "w").write(text)
print(f"base wires: {restored} nets given back the base's wires, {kept} nets keep the ECO's, {len(order)} nets in all")
