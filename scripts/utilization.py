#!/usr/bin/env python3
"""Utilization of a DEF's core, the keep-out left out."""

import argparse
import glob
import os
import re
import sys

FILL = re.compile(r"^(FILLER|DECAP)")
FLOW_CONFIG = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "yecla_lce.cfg.tcl")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def spare_prefix(path):
    with open(path) as config:
        match = re.search(r"^set spare_prefix (\S+)", config.read(), re.M)
    return match.group(1) if match else None


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--max-pct", type=float, required=True, help="highest utilization allowed, percent")
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR", ""), help="platform folder with lef/")
    parser.add_argument("--config", default=FLOW_CONFIG, help="flow settings that give spare_prefix")
    args = parser.parse_args()

    lefs = glob.glob(os.path.join(args.platform, "lef", "*.lef"))
    try:
        with open(args.def_file) as handle:
            text = handle.read()
    except OSError as error:
        print(f"utilization: cannot read {args.def_file}: {error}")
        return 2
    if not lefs:
        print(f"utilization: no LEF in {args.platform}/lef")
        return 2
    prefix = spare_prefix(args.config)
    if prefix is None:
        print(f"utilization: {args.config} gives no spare_prefix")
        return 2
    sizes = lef_sizes(lefs)
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Core: the rows' extent, each row being sites of one height
    rows = []
    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        rows.append((int(x) / units, int(y) / units, (int(x) + int(count) * int(step)) / units))
    heights = sorted({row[1] for row in rows})
    if len(heights) < 2:
        print("utilization: the DEF has too few rows")
        return 2
    height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    core = (min(row[0] for row in rows), heights[0], max(row[2] for row in rows), heights[-1] + height)

    # Keep-out: the hard placement blockages inside the core
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    keepout = 0.0
    if blockages:
        for statement in blockages.group(1).split(";"):
            if "PLACEMENT" not in statement or "SOFT" in statement or "PARTIAL" in statement:
                continue
            numbers = [int(value) / units for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
            keepout += overlap(core, numbers[:4])

    # Cells, taps and SRAMs; fill and decap are not counted
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    cells = macros = spares = 0.0
    spare_count = 0
    unknown = set()
    for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M):
        if FILL.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        width, height_um = sizes[master]
        if master.startswith("fakeram"):
            macros += width * height_um
        else:
            cells += width * height_um
        if name.startswith(prefix):
            spares += width * height_um
            spare_count += 1
    if unknown:
        print(f"utilization: no LEF size for {sorted(unknown)[:5]}")
        return 2

    # The limit holds every placed cell, the spares too, since they take
    # rows like any other cell.
    free = area(core) - keepout
    utilization = 100.0 * (cells + macros) / free
    design = 100.0 * (cells - spares + macros) / free
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {area(core):.1f} um2")
    print(f"keep-out {keepout:.1f} um2, core without it {free:.1f} um2")
    print(f"standard cells and taps {cells:.1f} um2, SRAMs {macros:.1f} um2")
    print(f"spare cells ({prefix}*) {spare_count}, {spares:.1f} um2, {100.0 * spares / area(core):.2f}% of the core")
    print(f"utilization {utilization:.1f}% (limit {args.max_pct:g}%), {design:.1f}% without the spare cells")
    if utilization > args.max_pct:
        print("utilization: FAIL")
        return 1
    print("utilization: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
