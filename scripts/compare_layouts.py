import re
import sys

reference_lef, lef, reference_def, layout_def, reference_slice_lef, slice_lef = sys.argv[1:]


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


# Power straps and their vias: every routed shape of the supply nets, in order of appearance
def straps(path):
    text = open(path).read()
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    shapes = []
    for net in re.split(r"\n\s*- ", section)[1:]:
        name = net.split()[0]
        for shape in re.findall(r"(?:ROUTED|NEW) (\S+ \d+ [^\n]*)", net):
            shapes.append((name, " ".join(shape.split())))
    return shapes


# Pin order: each port's edge and its place along that edge
def pin_order(path):
    text = open(path).read()
    section = text[text.index("\nPINS"):text.index("END PINS")]
    pins = {}
    for name, x, y in re.findall(r"- (\S+) \+ NET .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", section, re.S):
        pins[name] = (int(x), int(y))
    return pins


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
reference_straps, layout_straps = straps(reference_def), straps(layout_def)
same_straps = reference_straps == layout_straps
print(f"power grid: {len(layout_straps)} supply shapes, {len(reference_straps)} in the reference, {'the same' if same_straps else 'not the same'}")
failures += not same_straps or not layout_straps
reference_places, places = pin_order(reference_def), pin_order(layout_def)
moved_pins = [name for name in sorted(set(reference_places) | set(places)) if reference_places.get(name) != places.get(name)]
print(f"pin places: {len(places)} pins, {len(reference_places)} in the reference, {len(moved_pins)} differ")
failures += bool(moved_pins) or not places
reference_slice_pins, slice_pins = lef_pins(reference_slice_lef), lef_pins(slice_lef)
changed_slice = [name for name in sorted(set(reference_slice_pins) | set(slice_pins)) if reference_slice_pins.get(name) != slice_pins.get(name)]
print(f"partition pins: {len(slice_pins)} in the abstract, {len(reference_slice_pins)} in the reference, {len(changed_slice)} differ")
for name in changed_slice[:10]:
    print(f"  {name}: {reference_slice_pins.get(name)} against {slice_pins.get(name)}")
failures += bool(changed_slice) or not slice_pins
print("LAYOUT COMPARISON " + ("FAIL" if failures else "PASS"))
sys.exit(1 if failures else 0)
