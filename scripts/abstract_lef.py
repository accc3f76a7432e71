#!/usr/bin/env python3
"""Finish the block's abstract LEF for the chip."""

import argparse
import re
import sys


def die_and_keepout(def_text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", def_text, re.M)
    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", def_text, re.S | re.M)
    if not (units and die and section):
        raise ValueError("the DEF has no UNITS, DIEAREA or BLOCKAGES")
    scale = float(units.group(1))
    box = r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"

    def microns(match, first):
        return tuple(int(match.group(first + index)) / scale for index in range(4))

    placement = [microns(match, 1) for match in re.finditer(r"- PLACEMENT\s+" + box, section.group(1))]
    layers = {}
    for match in re.finditer(r"- LAYER (\S+)\s+" + box, section.group(1)):
        layers.setdefault(microns(match, 2), []).append(match.group(1))
    if len(placement) != 1:
        raise ValueError(f"expected one placement blockage (the keep-out), found {len(placement)}")
    keepout = placement[0]
    if keepout not in layers:
        raise ValueError("no routing blockage matches the keep-out's placement blockage")
    return microns(die, 1), keepout, layers[keepout]


def frame(outer, hole):
    """The outer box less the hole, as four rectangles."""
    x0, y0, x1, y1 = outer
    hx0, hy0, hx1, hy1 = hole
    return [(x0, y0, x1, hy0), (x0, hy1, x1, y1), (x0, hy0, hx0, hy1), (hx1, hy0, x1, hy1)]


def clip(rect, box):
    x0, y0 = max(rect[0], box[0]), max(rect[1], box[1])
    x1, y1 = min(rect[2], box[2]), min(rect[3], box[3])
    return (x0, y0, x1, y1) if x0 < x1 and y0 < y1 else None


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def rect_line(rect):
    return "     RECT  " + " ".join(number(value) for value in rect) + " ;"


def read_obstructions(body):
    order, shapes, layer = [], {}, None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            if layer not in shapes:
                order.append(layer)
                shapes[layer] = []
            continue
        match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match and layer is not None:
            shapes[layer].append(tuple(float(value) for value in match.groups()))
        elif line.strip():
            raise ValueError(f"unexpected line in OBS: {line.strip()}")
    return order, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="abstract as written")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die and the keep-out")
    parser.add_argument("--layers", nargs="+", required=True, help="signal layers obstructed over the whole die")
    parser.add_argument("--clock", action="append", default=[], help="clock port, marked USE CLOCK")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.lef) as handle:
            lef = handle.read()
        with open(args.def_file) as handle:
            die, keepout, keepout_layers = die_and_keepout(handle.read())
    except (OSError, ValueError) as error:
        print(f"abstract: {error}")
        return 2

    # Clock ports
    for clock in args.clock:
        pattern = rf"(  PIN {re.escape(clock)}\n(?:    .*\n)*?    USE )SIGNAL( ;)"
        lef, count = re.subn(pattern, r"\1CLOCK\2", lef)
        if count != 1:
            print(f"abstract: no signal pin {clock} in {args.lef}")
            return 2

    # Obstructions
    # The abstract as written leaves gaps between the shapes it found, and
    # closes the keep-out with the block's own routing blockages. The chip
    # must see the signal layers closed everywhere but in the keep-out, where
    # its sensor goes.
    match = re.search(r"^  OBS\n(.*?)^  END\n", lef, re.S | re.M)
    if not match:
        print(f"abstract: no OBS section in {args.lef}")
        return 2
    try:
        order, shapes = read_obstructions(match.group(1))
    except ValueError as error:
        print(f"abstract: {error}")
        return 2
    for layer in args.layers:
        if layer not in order:
            order.append(layer)
        found = shapes.get(layer, [])
        if layer in keepout_layers:
            shapes[layer] = frame(die, keepout)
        else:
            # Above the keep-out the chip reaches its sensor between the
            # block's own wires, so those stay as they were written.
            inside = [rect for rect in (clip(shape, keepout) for shape in found) if rect]
            shapes[layer] = frame(die, keepout) + inside
    lines = ["  OBS"]
    for layer in order:
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rect_line(rect) for rect in shapes[layer])
    lines.append("  END")
    lef = lef[:match.start()] + "\n".join(lines) + "\n" + lef[match.end():]

    with open(args.out, "w") as handle:
        handle.write(lef)
    print(f"abstract: {args.out}: {', '.join(args.layers)} obstructed over the die, keep-out "
          f"{' '.join(number(value) for value in keepout)} open on {', '.join(keepout_layers)}, "
          f"clock pins {', '.join(args.clock) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
