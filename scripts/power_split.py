#!/usr/bin/env python3
import argparse
import json
import sys
import tomllib


def fail(text):
    print(f"FAIL  power split: {text}")
    print("POWER SPLIT FAIL")
    sys.exit(1)


def figure(path, name):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        fail(f"no figure {name} in {path}")
    return float(value)


def instance_rows(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path} does not start with sign-off's header")
    rows = []
    for line in lines[1:]:
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            rows.append((fields[0], fields[1], float(fields[5])))
        except ValueError:
            fail(f"unparsed line in {path}: {line[:120]}")
    return rows


# The [power.macro_mw] adders of a configuration and of the files it includes, with paths from the
# project's root as sign-off reads them.
def macro_adders(path, adders):
    try:
        settings = tomllib.load(open(path, "rb"))
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    adders.update(settings.get("power", {}).get("macro_mw", {}))
    included = settings.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        macro_adders(name, adders)
    return adders


def main():
    parser = argparse.ArgumentParser(description="Block power less the SRAMs' share, against its bound")
    parser.add_argument("--top", required=True, help="the top's sign-off folder")
    parser.add_argument("--slice", required=True, help="the partition's sign-off folder")
    parser.add_argument("--config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--split-bound", type=float, required=True)
    parser.add_argument("--block-bound", type=float, required=True)
    arguments = parser.parse_args()

    block = figure(f"{arguments.top}/report.json", "power_mw")
    slice_power = figure(f"{arguments.slice}/report.json", "power_mw")
    rows = instance_rows(f"{arguments.top}/power/instances.tsv")
    adders = macro_adders(arguments.config, {})

    # SRAMS
    srams = [(name, cell, watts) for name, cell, watts in rows if cell.startswith("sky130_sram")]
    slices = [(name, cell, watts) for name, cell, watts in rows if cell == "pbc_slice"]
    if not srams:
        fail(f"no SRAM instance in {arguments.top}/power/instances.tsv")
    if len(slices) != 4:
        fail(f"{len(slices)} slices in {arguments.top}/power/instances.tsv, 4 expected")
    missing = sorted({cell for _, cell, _ in srams} - set(adders))
    if missing:
        fail(f"no [power.macro_mw] entry for {', '.join(missing)} in {arguments.config} or its includes")
    by_cell = {}
    for _, cell, watts in srams:
        count, power = by_cell.get(cell, (0, 0.0))
        by_cell[cell] = (count + 1, power + watts * 1e3)
    liberty = sum(power for _, power in by_cell.values())
    added = sum(count * adders[cell] for cell, (count, _) in by_cell.items())

    # RECONCILIATION
    # Sign-off's block figure is every instance's own power, each slice counted by its own run in place
    # of its row, plus the configuration's adder for every SRAM, which instances.tsv does not hold.
    rest = sum(watts for _, cell, watts in rows if cell != "pbc_slice") * 1e3
    counted = rest + len(slices) * slice_power + added
    print(f"block power: {block:.2f} mW (sign-off's power_mw of {arguments.top})")
    print(f"  instances other than the slices {rest:.2f} mW, slices {len(slices)} x {slice_power:.2f} mW by their own run, "
          f"SRAM adders {added:.2f} mW: {counted:.2f} mW")
    for cell, (count, power) in sorted(by_cell.items()):
        print(f"  {count} x {cell}: {power:.2f} mW in instances.tsv, {count * adders[cell]:.2f} mW added")
    sram_share = liberty + added
    split = block - sram_share
    print(f"SRAMs' share: {sram_share:.2f} mW ({liberty:.2f} in instances.tsv, {added:.2f} added)")
    print(f"block less the SRAMs: {split:.2f} mW")

    failures = 0
    if abs(counted - block) > 0.01:
        print(f"FAIL  power figures: the instances and adders give {counted:.2f} mW, sign-off's figure is {block:.2f} mW")
        failures += 1
    for name, value, bound in (("power split", split, arguments.split_bound), ("block power", block, arguments.block_bound)):
        if value <= bound:
            print(f"pass  {name}: {value:.2f} mW against {bound:.1f} mW")
        else:
            print(f"FAIL  {name}: {value:.2f} mW against {bound:.1f} mW (release bound)")
            failures += 1
    print("POWER SPLIT FAIL" if failures else "POWER SPLIT PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
