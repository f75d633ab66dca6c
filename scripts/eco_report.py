#!/usr/bin/env python3
import hashlib
import re
import sys

FILL = re.compile(r"sky130_fd_sc_hd__fill_\d+$")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_def(path):
    """Cells as {name: (master, x, y, orient)} without fill, and nets as {name: (pins hash, wires hash)}."""
    cells = {}
    nets = {}
    section = None
    net_lines = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                section = "components"
                continue
            if stripped.startswith("NETS "):
                section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match and not FILL.match(match.group(2)):
                    cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
            elif section == "nets":
                net_lines.append(stripped)
                if stripped.endswith(";"):
                    record = " ".join(net_lines)
                    net_lines = []
                    name = record.split()[1]
                    head, _, wires = record.partition("+ ROUTED")
                    pins = head.split("+")[0]
                    nets[name] = (hashlib.sha1(pins.encode()).hexdigest(), hashlib.sha1(wires.encode()).hexdigest())
    return cells, nets


def read_figures(path):
    """Worst setup and hold slack and the skew across the levels from a flat timing run."""
    text = open(path).read()
    figures = {}
    for key in ("setup", "hold"):
        match = re.search(rf"^{key} \{{(-?[\d.]+)", text, re.M)
        if not match:
            sys.exit(f"eco_report: no {key} slack in {path}")
        figures[key] = float(match.group(1))
    match = re.search(r"^skew (-?[\d.]+)", text, re.M)
    if not match:
        sys.exit(f"eco_report: no skew in {path}")
    figures["skew"] = float(match.group(1))
    return figures


def read_stage(path):
    """Worst setup and hold slack of a stage report."""
    text = open(path).read()
    setup = re.search(r"^worst slack max (-?[\d.]+)", text, re.M)
    hold = re.search(r"^worst slack min (-?[\d.]+)", text, re.M)
    if not setup or not hold:
        sys.exit(f"eco_report: no worst slack in {path}")
    return float(setup.group(1)), float(hold.group(1))


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: eco_report.py BASE_DIR ECO_DIR BASE_FLAT ECO_FLAT CORNERS OUTPUT")
    base_dir, eco_dir, base_flat, eco_flat, corners, output = sys.argv[1:]
    base_cells, base_nets = read_def(f"{base_dir}/final.def")
    eco_cells, eco_nets = read_def(f"{eco_dir}/final.def")
    if not base_cells or not eco_cells or not base_nets or not eco_nets:
        sys.exit("eco_report: a DEF without cells or nets")

    added = sorted(set(eco_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(eco_cells))
    kept = sorted(set(base_cells) & set(eco_cells))
    resized = [name for name in kept if eco_cells[name][0] != base_cells[name][0]]
    moved = [name for name in kept if eco_cells[name][1:] != base_cells[name][1:]]
    new_nets = sorted(set(eco_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(eco_nets))
    both = set(eco_nets) & set(base_nets)
    repinned = sorted(name for name in both if eco_nets[name][0] != base_nets[name][0])
    rewired = sorted(name for name in both if eco_nets[name][1] != base_nets[name][1])

    lines = [
        f"ECO from {base_dir}/final.def to {eco_dir}/final.def (fill cells left out)",
        "",
        "CELLS",
        f"base {len(base_cells)}, ECO {len(eco_cells)}",
        f"added {len(added)}, removed {len(removed)}, resized {len(resized)}, moved {len(moved)}",
        f"kept in place at their size: {len(kept) - len(set(resized) | set(moved))}",
        "",
        "NETS",
        f"base {len(base_nets)}, ECO {len(eco_nets)}",
        f"new {len(new_nets)}, gone {len(gone_nets)}, with other pins {len(repinned)}",
        f"routed again: {len(new_nets) + len(rewired)} ({len(new_nets)} new, {len(rewired)} of the base's with other wires)",
        f"wires unchanged: {len(both) - len(rewired)}",
        "",
        "TIMING OF THE STAGES (slow-corner setup, fast-corner hold, stage extraction)",
    ]
    for label, folder in (("base", base_dir), ("ECO", eco_dir)):
        setup, hold = read_stage(f"{folder}/reports/final.rpt")
        lines.append(f"{label:5s} setup {setup:+.3f} ns, hold {hold:+.3f} ns")
    lines += ["", "FLAT TIMING, FUNC MODE (both levels as netlists with their own extraction)"]
    lines.append(f"{'corner':14s} {'layout':6s} {'setup':>8s} {'hold':>8s} {'skew':>8s}")
    for corner in corners.split():
        for label, folder in (("base", base_flat), ("ECO", eco_flat)):
            figures = read_figures(f"{folder}/reports/func_{corner}.figures")
            lines.append(f"{corner:14s} {label:6s} {figures['setup']:+8.3f} {figures['hold']:+8.3f} {figures['skew']:8.3f}")
    for label, names, cells in (("ADDED", added, eco_cells), ("REMOVED", removed, base_cells),
                                ("RESIZED", resized, eco_cells), ("MOVED", moved, eco_cells)):
        lines += ["", label]
        for name in names:
            if label == "RESIZED":
                lines.append(f"{name} {base_cells[name][0]} -> {cells[name][0]}")
            else:
                lines.append(f"{name} {cells[name][0]}")
    lines += ["", "NETS ROUTED AGAIN"] + new_nets + rewired
    with open(output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:lines.index("ADDED") - 1]))


if __name__ == "__main__":
    main()
