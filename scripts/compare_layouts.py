import re
import sys
from collections import Counter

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


# Power straps and their vias: every routed shape of the supply nets
def straps(path):
    text = open(path).read()
    section = text[text.index("SPECIALNETS"):text.index("END SPECIALNETS")]
    shapes = []
    for net in re.split(r"\n\s*- ", section)[1:]:
        name = net.split()[0]
        for shape in re.findall(r"(?:ROUTED|NEW) (\S+ \d+ [^\n]*)", net):
            shapes.append((name, " ".join(shape.rstrip(" ;").split())))
    return shapes


# SHAPES ADDED SINCE RELEASE 1.3
# Each kind of supply shape that a later release brought into the grid, matched by name, with the
# reason. An entry via stands in place of the strap's via at the same point. Nothing else may differ
# from the reference.
ADDED_SUPPLY_SHAPES = [
    ("sram_ring_entry_via", r"met4 0 \+ SHAPE \S+ \( (\d+) (\d+) \) sram_ring_entry_via",
     "four via4 cuts along an SRAM's ring side in place of the strap's one, at each strap within 30 um of "
     "the middle of the side, where the IR solver takes the SRAM's current in (release 1.4)"),
    ("slice_strap_entry_via", r"met4 0 \+ SHAPE \S+ \( (\d+) (\d+) \) slice_strap_entry_via",
     "three via4 cuts along a slice's supply strap in place of the strap's one, at each strap within 30 um "
     "of the middle of the slice's strap (release 1.4)"),
    ("edge entry met5", r"met5 (\d+) \+ SHAPE BLOCKWIRE \( (\d+) (\d+) \) \( (\S+) (\S+) \)",
     "met5 as tall as an SRAM entry via from the die's edge to a ring side that is the first met4 under the "
     "strap, which carries the strap's whole feed current (release 1.4)"),
]
ENTRY_VIAS = ("sram_ring_entry_via", "slice_strap_entry_via")


def added_kind(shape):
    for kind, pattern, reason in ADDED_SUPPLY_SHAPES:
        match = re.fullmatch(pattern, shape)
        if match:
            return kind, match.groups()
    return None, None


def path_box(fields):
    width, x0, y0, x1, y1 = fields
    width, x0, y0 = int(width), int(x0), int(y0)
    x1 = x0 if x1 == "*" else int(x1)
    y1 = y0 if y1 == "*" else int(y1)
    if x0 == x1:
        return (x0 - width // 2, min(y0, y1), x0 + width // 2, max(y0, y1))
    return (min(x0, x1), y0 - width // 2, max(x0, x1), y0 + width // 2)


# Reference shapes that are gone (a strap's via4 under an entry via counts as replaced), added
# shapes of no admitted kind, and admitted shapes that stand where they have no reason to
def grid_changes(reference_shapes, layout_shapes):
    reference, layout = Counter(reference_shapes), Counter(layout_shapes)
    admitted = {kind: [] for kind, _, _ in ADDED_SUPPLY_SHAPES}
    unknown = []
    for net, shape in sorted((layout - reference).elements()):
        kind, fields = added_kind(shape)
        if kind is None:
            unknown.append((net, shape))
        else:
            admitted[kind].append((net, shape, fields))
    entries = Counter((net, int(fields[0]), int(fields[1])) for kind in ENTRY_VIAS for net, _, fields in admitted[kind])
    removed, replaced = [], Counter()
    for net, shape in sorted((reference - layout).elements()):
        match = re.fullmatch(r"met4 0 \+ SHAPE STRIPE \( (\d+) (\d+) \) via5_6_\S+", shape)
        place = match and (net, int(match.group(1)), int(match.group(2)))
        if place and replaced[place] < entries[place]:
            replaced[place] += 1
        else:
            removed.append((net, shape))
    stray = [(net, shape) for kind in ENTRY_VIAS for net, shape, fields in admitted[kind]
             if replaced[(net, int(fields[0]), int(fields[1]))] == 0]
    for net, shape, fields in admitted["edge entry met5"]:
        box = path_box(fields)
        if not any(via_net == net and box[0] <= x <= box[2] and box[1] <= y <= box[3] for via_net, x, y in entries):
            stray.append((net, shape))
    return removed, sum(replaced.values()), unknown, admitted, stray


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
removed, replaced, unknown, admitted, stray = grid_changes(reference_straps, layout_straps)
print(f"power grid: {len(layout_straps)} supply shapes, {len(reference_straps)} in the reference, {replaced} vias replaced, "
      f"{len(removed)} other shapes gone, {sum(len(shapes) for shapes in admitted.values())} added of admitted kinds, "
      f"{len(unknown)} of no admitted kind")
for kind, pattern, reason in ADDED_SUPPLY_SHAPES:
    if admitted[kind]:
        print(f"  {kind}: {len(admitted[kind])} added, {reason}")
for net, shape in removed[:10]:
    print(f"  gone: {net} {shape}")
for net, shape in unknown[:10]:
    print(f"  not admitted: {net} {shape}")
for net, shape in stray[:10]:
    print(f"  admitted kind in the wrong place: {net} {shape}")
failures += bool(removed) or bool(unknown) or bool(stray) or not layout_straps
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
