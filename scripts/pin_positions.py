#!/usr/bin/env python3
"""Signal pins of a routed DEF as edge, layer and position along the edge."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--source", required=True, help="what the DEF is, for the table's first line")
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    x0, y0, x1, y1 = (int(v) for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups())
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)

    rows = []
    for entry in pins.split(";"):
        if "USE SIGNAL" not in entry:
            continue
        name = re.search(r"-\s+(\S+)", entry).group(1)
        found = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
        if not found:
            print(f"FAIL  pin {name} has no single placed shape")
            return 1
        layer, *box, x, y = found.groups()
        left, bottom, right, top = (int(v) for v in box)
        x, y = int(x), int(y)
        if x + left == x0:
            edge, along = "west", y
        elif x + right == x1:
            edge, along = "east", y
        elif y + bottom == y0:
            edge, along = "south", x
        elif y + top == y1:
            edge, along = "north", x
        else:
            print(f"FAIL  pin {name} does not touch the die's edge")
            return 1
        rows.append((name, edge, layer, along / scale))
    print(f"# Signal pins of {args.source}, written by scripts/pin_positions.py")
    for name, edge, layer, along in rows:
        print(f"{name} {edge} {layer} {along:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
