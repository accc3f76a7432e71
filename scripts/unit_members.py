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


# A cell voted into a lane whose neighbours sit in several lanes serves them
# all, such as a buffer of a bus that reaches every lane. It is named by all
# its lanes, so that only a fence that holds each of them takes it.
def shared_lanes(components, nets, labels):
    neighbours = collections.defaultdict(set)
    for _, members in nets:
        cells = {inst for inst, pin in members if pin not in unit_picture.SKIPPED_PINS and inst in components}
        if len(cells) < 2 or len(cells) > unit_picture.MAX_NET_PINS:
            continue
        for inst in cells:
            neighbours[inst].update(cells - {inst})
    shared = {}
    for name, (unit, lane) in labels.items():
        if lane is None or unit_picture.unit_of_name(name) is not None:
            continue
        lanes = {labels[other][1] for other in neighbours[name] if other in labels and labels[other][1] is not None}
        if len(lanes) > 1:
            shared[name] = "g_lane[" + ",".join(str(lane) for lane in sorted(lanes)) + "]"
    return shared


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--out", required=True, help="table of instance, unit and area")
    args = parser.parse_args()

    sizes = unit_picture.read_sizes(args.lef)
    components, nets = read_def(args.def_file)
    labels, seeded = unit_picture.assign_units(components, nets)
    shared = shared_lanes(components, nets, labels)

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
            unit = shared.get(name) or unit_name(labels[name], name)
            width, height = sizes[master]
            areas[unit] += width * height
            counts[unit] += 1
            out.write(f"{name}\t{unit}\t{width * height:.5f}\n")
    for unit in sorted(areas):
        if "," in unit:
            continue
        print(f"{unit:16s} {counts[unit]:7d} cells {areas[unit]:9.1f} um2")
    print(f"{len(shared)} cells shared by lanes, {sum(areas[unit] for unit in areas if ',' in unit):.1f} um2")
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
