#!/usr/bin/env python3
"""Top-level unit of every cell of a DEF, placed or not, with its area."""

import argparse
import collections
import re
import sys

import unit_picture


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    for entry in unit_picture.section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
        if found:
            components[found.group(1).replace("\\", "")] = (found.group(2),)
    nets = []
    for entry in unit_picture.section(text, "NETS").split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry) if inst != "PIN"]
        nets.append((found.group(1), members))
    return components, nets


def unit_name(label, name):
    unit, lane = label
    if lane is not None:
        return f"g_lane[{lane}]"
    prefixes = unit_picture.UNITS[unit][1]
    for prefix in prefixes:
        if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
            return prefix
    return prefixes[0] if unit != unit_picture.OTHER else "other"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--out", required=True, help="table of instance, unit and area")
    args = parser.parse_args()

    sizes = unit_picture.read_sizes(args.lef)
    components, nets = read_def(args.def_file)
    labels, seeded = unit_picture.assign_units(components, nets)

    areas = collections.Counter()
    counts = collections.Counter()
    unplaced = []
    with open(args.out, "w") as out:
        for name, (master,) in sorted(components.items()):
            if unit_picture.PHYSICAL.match(master) or master not in sizes:
                continue
            if name not in labels:
                unplaced.append(name)
                continue
            unit = unit_name(labels[name], name)
            width, height = sizes[master]
            areas[unit] += width * height
            counts[unit] += 1
            out.write(f"{name}\t{unit}\t{width * height:.5f}\n")
    for unit in sorted(areas):
        print(f"{unit:16s} {counts[unit]:7d} cells {areas[unit]:9.1f} um2")
    print(f"{seeded} cells named by their unit, {sum(counts.values()) - seeded} by their neighbours, "
          f"{len(unplaced)} in no unit")
    # A netlist without nets, or one whose names lost their hierarchy, leaves
    # most cells without a unit.
    if len(unplaced) > 0.05 * len(components):
        print(f"FAIL  {len(unplaced)} cells are in no unit, such as {unplaced[:3]}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
