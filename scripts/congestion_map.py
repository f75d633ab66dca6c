#!/usr/bin/env python3
"""Draw a global route's overflow over the macros and placed cells of a DEF as a PNG.

usage: congestion_map.py CONGESTION_REPORT DEF OUT.png LEF...
"""
import re
import struct
import sys
import zlib

SCALE = 2.0  # um a pixel


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        for line in open(lef):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    units = 1000.0
    die = None
    blocks = []
    cells = []
    in_components = False
    pending = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[2] / units, numbers[3] / units)
        elif words[0] == "COMPONENTS":
            in_components = True
        elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
            in_components = False
        elif in_components:
            pending += " " + line.strip()
            if not pending.rstrip().endswith(";"):
                continue
            match = re.match(r"\s*-\s+\S+\s+(\S+).*\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", pending)
            pending = ""
            if match and match.group(1) not in sizes:
                cells.append((int(match.group(2)) / units, int(match.group(3)) / units))
            elif match:
                width, height = sizes[match.group(1)]
                if match.group(4) in ("R90", "R270", "MXR90", "MYR90"):
                    width, height = height, width
                x = int(match.group(2)) / units
                y = int(match.group(3)) / units
                blocks.append((x, y, x + width, y + height))
    if die is None:
        sys.exit(f"{path}: no DIEAREA")
    return die, blocks, cells


def read_overflow(path):
    edges = []
    excess = None
    for line in open(path):
        found = re.search(r"congestion:(\d+)", line)
        if found:
            excess = int(found.group(1))
            continue
        found = re.search(r"bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\)", line)
        if found:
            if excess is None:
                sys.exit(f"{path}: a box without its congestion figure")
            edges.append(tuple(float(value) for value in found.groups()) + (excess,))
            excess = None
    return edges


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit(__doc__)
    report, def_path, png = sys.argv[1:4]
    sizes = read_sizes(sys.argv[4:])
    (die_width, die_height), blocks, cells = read_def(def_path, sizes)
    edges = read_overflow(report)
    width = int(die_width / SCALE) + 1
    height = int(die_height / SCALE) + 1
    heat = [[0] * width for _ in range(height)]
    for x0, y0, x1, y1, excess in edges:
        for row in range(int(y0 / SCALE), min(height, int(y1 / SCALE) + 1)):
            for column in range(int(x0 / SCALE), min(width, int(x1 / SCALE) + 1)):
                heat[row][column] += excess
    pixels = [[20] * (3 * width) for _ in range(height)]
    for x0, y0, x1, y1 in blocks:
        for row in range(int(y0 / SCALE), min(height, int(y1 / SCALE))):
            for column in range(int(x0 / SCALE), min(width, int(x1 / SCALE))):
                pixels[row][3 * column:3 * column + 3] = [70, 70, 90]
    density = [[0] * width for _ in range(height)]
    for x, y in cells:
        row = min(height - 1, int(y / SCALE))
        column = min(width - 1, int(x / SCALE))
        density[row][column] += 1
    for row in range(height):
        for column in range(width):
            if density[row][column]:
                level = min(200, 60 + 25 * density[row][column])
                pixels[row][3 * column:3 * column + 3] = [0, level // 2, level]
    for row in range(height):
        for column in range(width):
            value = heat[row][column]
            if value:
                level = min(255, 80 + 12 * value)
                pixels[row][3 * column:3 * column + 3] = [level, max(0, 200 - 12 * value), 0]
    write_png(png, width, height, pixels[::-1])
    total = sum(edge[4] for edge in edges)
    print(f"{png}: {len(edges)} edges over capacity, {total} tracks, {len(blocks)} blocks and {len(cells)} cells drawn")


main()
