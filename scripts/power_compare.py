#!/usr/bin/env python3
"""Tables that set power breakdowns of several runs side by side, in reStructuredText."""

import argparse
import json
import os
import re
import sys

GROUPS = ("clock", "sequential", "combinational")
STEPS = ("setup repair, new cells", "resized by repair", "hold repair", "clock tree", "scan swap")


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def ss_leakage(folder):
    """Standard cells' leakage at SS from the breakdown's text, or None."""
    path = os.path.join(folder, "breakdown.txt")
    if not os.path.exists(path):
        return None
    found = re.search(r"Corner SS .*?standard cells' leakage ([0-9.]+)", open(path).read(), re.S)
    return float(found.group(1)) if found else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", help="NAME=folder with breakdown.json (and breakdown.txt)")
    parser.add_argument("--units", nargs="*", default=[], help="units to list by name, besides the lanes' sum")
    args = parser.parse_args()

    names, data, leakage = [], [], []
    for entry in args.runs:
        name, folder = entry.split("=", 1)
        path = os.path.join(folder, "breakdown.json")
        if not os.path.exists(path):
            print(f"FAIL  {path}: no breakdown")
            return 1
        names.append(name)
        data.append(json.load(open(path)))
        leakage.append(ss_leakage(folder))

    fmt = lambda value: f"{value:.3f}"
    rows = [[group] + [fmt(run["groups"][group][3]) for run in data] for group in GROUPS]
    rows.append(["standard cells"] + [fmt(run["standard_mw"]) for run in data])
    rows.append(["change against " + names[0]] + [f"{run['standard_mw'] - data[0]['standard_mw']:+.3f}" for run in data])
    rows.append(["leakage at SS"] + [fmt(value) if value is not None else "-" for value in leakage])
    print(table(["power, mW"] + names, rows))
    print()

    def unit_total(run, unit):
        return run["units"][unit][4] * 1e3 if unit in run["units"] else 0.0

    rows = [["lanes"] + [fmt(sum(unit_total(run, unit) for unit in run["units"] if unit.startswith("g_lane"))) for run in data]]
    rows += [[unit] + [fmt(unit_total(run, unit)) for run in data] for unit in args.units]
    print(table(["unit, mW"] + names, rows))
    print()

    rows = []
    for step in STEPS:
        rows.append([step] + [f"{run['steps'][step][0]:,} / {run['steps'][step][5] * 1e3:.3f}" if step in run["steps"] else "-"
                              for run in data])
    for kind in sorted({kind for run in data for kind in run["hold"]}):
        rows.append(["hold, " + kind] + [f"{run['hold'][kind][0]:,} / {run['hold'][kind][5] * 1e3:.3f}" if kind in run["hold"] else "-"
                                         for run in data])
    print(table(["cells / mW"] + names, rows))
    print()

    rows = [["total"] + [f"{sum(value[1] for value in run['wires'].values()):,.0f}" for run in data]]
    rows.append(["lanes"] + [f"{sum(value[1] for unit, value in run['wires'].items() if unit.startswith('g_lane')):,.0f}"
                             for run in data])
    for unit in ["clock nets"] + args.units:
        rows.append([unit] + [f"{run['wires'][unit][1]:,.0f}" if unit in run["wires"] else "-" for run in data])
    print(table(["routed wire, um"] + names, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
