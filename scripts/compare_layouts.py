import re
import sys

reference_lef, lef, reference_def, layout_def = sys.argv[1:]


def lef_pins(path):
    pins = {}
    for name, body in re.findall(r"^\s*PIN (\S+)\n(.*?)^\s*END \1\s*$", open(path).read(), re.S | re.M):
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT ([-0-9. ]+) ;", body)
        pins[name] = sorted((layer, tuple(round(float(v), 3) for v in rect.split())) for layer, rect in shapes)
    return pins


def def_blocks(path):
    text = open(path).read()
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    blocks = {}
    for name, master, x, y, orient in re.findall(r"- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", section):
        if master.startswith("sky130_sram") or master == "pbc_slice":
            blocks[name] = (master, int(x), int(y), orient)
    return blocks


def die(path):
    return re.search(r"DIEAREA ([^;]+);", open(path).read()).group(1).split()


failures = 0
reference_pins, pins = lef_pins(reference_lef), lef_pins(lef)
changed = [name for name in sorted(set(reference_pins) | set(pins)) if reference_pins.get(name) != pins.get(name)]
print(f"pins: {len(pins)} in the abstract, {len(reference_pins)} in the reference, {len(changed)} differ")
for name in changed[:10]:
    print(f"  {name}: {reference_pins.get(name)} against {pins.get(name)}")
failures += bool(changed) or not pins
reference_blocks, blocks = def_blocks(reference_def), def_blocks(layout_def)
moved = [name for name in sorted(set(reference_blocks) | set(blocks)) if reference_blocks.get(name) != blocks.get(name)]
print(f"macros and partitions: {len(blocks)} placed, {len(reference_blocks)} in the reference, {len(moved)} differ")
for name in moved[:10]:
    print(f"  {name}: {reference_blocks.get(name)} against {blocks.get(name)}")
failures += bool(moved) or not blocks
same_die = die(reference_def) == die(layout_def)
print(f"outline: {' '.join(die(layout_def))}, {'as' if same_die else 'not as'} the reference")
failures += not same_die
print("LAYOUT COMPARISON " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
