import re
import sys

top_report, slice_report, limit, pending_file, bound = sys.argv[1:]
limit = float(limit)
bound = float(bound)


def tree_power(path):
    text = open(path).read()
    cells = re.search(r"\(b\) tree buffers internal ([0-9.]+) mW, clock gates internal ([0-9.]+) mW", text)
    nets = re.search(r"\(c\) switching of the tree's nets: wire ([0-9.]+) mW, pin ([0-9.]+) mW", text)
    if not cells or not nets:
        sys.exit(f"clock power: FAIL, no tree figures in {path}")
    parts = [float(value) for value in cells.groups() + nets.groups()]
    return sum(parts), parts


top, top_parts = tree_power(top_report)
slice_tree, slice_parts = tree_power(slice_report)
total = top + 4 * slice_tree
print(f"clock power: top {top:.2f} mW (buffers {top_parts[0]:.2f}, gates {top_parts[1]:.2f}, wire {top_parts[2]:.2f}, pins {top_parts[3]:.2f})")
print(f"clock power: each slice {slice_tree:.2f} mW (buffers {slice_parts[0]:.2f}, gates {slice_parts[1]:.2f}, wire {slice_parts[2]:.2f}, pins {slice_parts[3]:.2f})")
pending = [line.split()[0] for line in open(pending_file) if line.strip() and not line.startswith("#")]
failed = False
if total <= limit:
    print(f"pass  clock power: {total:.2f} mW against {limit:.0f} mW")
elif "clock_power" in pending:
    print(f"PENDING  clock power: {total:.2f} mW against {limit:.0f} mW (listed as clock_power)")
else:
    print(f"FAIL  clock power: {total:.2f} mW against {limit:.0f} mW (key clock_power)")
    failed = True

# The release bound fails whatever tb/pending lists.
if total <= bound:
    print(f"pass  clock power bound: {total:.2f} mW against {bound:.1f} mW")
else:
    print(f"FAIL  clock power bound: {total:.2f} mW against {bound:.1f} mW (release bound)")
    failed = True
sys.exit(1 if failed else 0)
