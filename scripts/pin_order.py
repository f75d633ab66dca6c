#!/usr/bin/env python3
import re
import sys

EDGES = ("bottom", "right", "top", "left")
# Points of a pin shape after the placement's orientation, as DEF defines them
ORIENT = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "E": lambda x, y: (y, -x), "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FE": lambda x, y: (y, x), "FW": lambda x, y: (-y, -x),
}


def read_pins(path):
    """Returns the design name, die box and the pins of a DEF file, each pin with its first port's shape."""
    design = None
    units = None
    die = None
    pins = []
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) != 4:
                    raise SystemExit(f"{path}: the die is not a rectangle")
                die = numbers
            elif words[0] == "PINS":
                text = ""
                for line in file:
                    if line.startswith("END PINS"):
                        break
                    text += line
                break
        else:
            raise SystemExit(f"{path}: no PINS section")
    if units is None or die is None:
        raise SystemExit(f"{path}: no UNITS or DIEAREA before the pins")

    for entry in text.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        name = re.match(r"-\s+(\S+)", entry)
        if not name:
            raise SystemExit(f"{path}: cannot read pin entry '{entry[:60]}'")
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", entry)
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        shape = re.search(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        pins.append({
            "name": name.group(1),
            "direction": direction.group(1).lower() if direction else "-",
            "use": use.group(1) if use else "SIGNAL",
            "layer": shape.group(1) if shape else None,
            "shape": [int(value) for value in shape.groups()[1:]] if shape else None,
            "place": (int(place.group(1)), int(place.group(2)), place.group(3)) if place else None,
            "shapes": len(re.findall(r"\+\s+LAYER\s", entry)),
        })
    return design, units, die, pins


def pin_box(pin):
    x0, y0, x1, y1 = pin["shape"]
    x, y, orient = pin["place"]
    corners = [ORIENT[orient](px, py) for px, py in ((x0, y0), (x1, y1))]
    xs = [x + cx for cx, _ in corners]
    ys = [y + cy for _, cy in corners]
    return min(xs), min(ys), max(xs), max(ys)


def edge_of(box, die):
    x0, y0, x1, y1 = box
    touching = [edge for edge, hit in zip(EDGES, (y0 <= die[1], x1 >= die[2], y1 >= die[3], x0 <= die[0])) if hit]
    return touching[0] if len(touching) == 1 else None


# Bits of one bus that follow each other along the edge, in rising or falling order, fold into one line.
def groups(rows):
    folded = []
    for row in rows:
        match = re.fullmatch(r"(.*)\[(\d+)\]", row["name"])
        base, bit = (match.group(1), int(match.group(2))) if match else (row["name"], None)
        if folded and bit is not None and folded[-1]["base"] == base:
            last = folded[-1]
            step = bit - last["last"]
            if abs(step) == 1 and last["step"] in (0, step):
                last.update(last=bit, step=step, count=last["count"] + 1, end=row["position"])
                continue
        folded.append({"base": base, "first": bit, "last": bit, "step": 0, "count": 1,
                       "start": row["position"], "end": row["position"]})
    lines = []
    for group in folded:
        if group["first"] is None:
            label = group["base"]
        elif group["count"] == 1:
            label = f"{group['base']}[{group['first']}]"
        else:
            label = f"{group['base']}[{group['first']}:{group['last']}]"
        lines.append((label, group["count"], group["start"], group["end"]))
    return lines


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: pin_order.py DEF PIN_ORDER_FILE")
    path, output = sys.argv[1:]
    design, units, die, pins = read_pins(path)

    # EDGE AND POSITION OF EACH PIN
    faults = []
    rows = []
    supplies = []
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            continue
        if pin["shape"] is None or pin["place"] is None:
            faults.append(f"{pin['name']} is not placed")
            continue
        if pin["shapes"] != 1:
            faults.append(f"{pin['name']} has {pin['shapes']} shapes, one is expected")
            continue
        box = pin_box(pin)
        edge = edge_of(box, die)
        if edge is None:
            faults.append(f"{pin['name']} at ({box[0] / units:.3f}, {box[1] / units:.3f}) lies on no single edge")
            continue
        along = (box[0] + box[2]) / 2 if edge in ("bottom", "top") else (box[1] + box[3]) / 2
        rows.append({"name": pin["name"], "direction": pin["direction"], "edge": edge, "layer": pin["layer"],
                     "position": along / units, "width": (box[2] - box[0]) / units, "depth": (box[3] - box[1]) / units})
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        return 1

    # ORDER ALONG EACH EDGE
    # Bottom and top edges run left to right, left and right edges bottom to top.
    with open(output, "w") as file:
        file.write(f"# Pin order of {design}, written by scripts/pin_order.py from {path}\n")
        file.write(f"# die {die[2] / units:.3f} x {die[3] / units:.3f} um; positions are pin centres in um, "
                   "from the left on the bottom and top edges and from the bottom on the left and right edges\n")
        for pin in supplies:
            file.write(f"# supply {pin['name']} ({pin['use'].lower()}): {pin['shapes']} shapes on {pin['layer']}, "
                       "given in the abstract\n")
        file.write("# edge index pin direction layer position width depth\n")
        for edge in EDGES:
            on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["position"])
            for index, row in enumerate(on_edge):
                file.write(f"{edge} {index} {row['name']} {row['direction']} {row['layer']} {row['position']:.3f} "
                           f"{row['width']:.3f} {row['depth']:.3f}\n")

    # SUMMARY
    for edge in EDGES:
        on_edge = sorted((row for row in rows if row["edge"] == edge), key=lambda row: row["position"])
        print(f"{edge}: {len(on_edge)} pins")
        for label, count, start, end in groups(on_edge):
            print(f"  {label:24s} {count:5d}  {start:9.3f} to {end:9.3f} um")
    for pin in supplies:
        print(f"supply {pin['name']}: {pin['shapes']} shapes on {pin['layer']}")
    print(f"{len(rows)} signal pins, {len(supplies)} supply pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
