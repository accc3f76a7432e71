#!/usr/bin/env python3
"""Finish the block's abstract LEF for the chip."""

import argparse
import re
import sys


def die_and_openings(def_text):
    """Die, keep-out and the routing blockages: the keep-out's own layers and
    the corridor's strips and landing, by layer."""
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
    if len(placement) != 1:
        raise ValueError(f"expected one placement blockage (the keep-out), found {len(placement)}")
    keepout = placement[0]
    keepout_layers, openings = [], {}
    for match in re.finditer(r"- LAYER (\S+)\s+" + box, section.group(1)):
        rect = microns(match, 2)
        if rect == keepout:
            keepout_layers.append(match.group(1))
        else:
            openings.setdefault(match.group(1), []).append(rect)
    if not keepout_layers:
        raise ValueError("no routing blockage matches the keep-out's placement blockage")
    return microns(die, 1), keepout, keepout_layers, openings


def strap_segments(def_text, layers, keepout):
    """{net: [(layer, rect)]} of the VDD and VSS straps on the given layers,
    cut to the keep-out."""
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M).group(1))
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", def_text, re.S | re.M)
    if not section:
        raise ValueError("the DEF has no SPECIALNETS")
    segments = {}
    for statement in section.group(1).split(";\n"):
        head = re.match(r"\s*- (\S+)", statement)
        if not head or head.group(1) not in ("VDD", "VSS"):
            continue
        for match in re.finditer(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", statement):
            layer, width, x0, y0, x1, y1 = match.groups()
            if layer not in layers:
                continue
            half = int(width) / scale / 2
            x0, y0 = int(x0) / scale, int(y0) / scale
            x1 = x0 if x1 == "*" else int(x1) / scale
            y1 = y0 if y1 == "*" else int(y1) / scale
            if y0 == y1:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            inside = clip(rect, keepout)
            if inside:
                segments.setdefault(head.group(1), []).append((layer, inside))
    return segments


def subtract(outer, holes):
    """The outer box less the holes, as rectangles: the grid cut by every
    hole edge, rows of free cells merged across and then upwards."""
    xs = sorted({outer[0], outer[2]} | {value for hole in holes for value in (hole[0], hole[2])
                                         if outer[0] < value < outer[2]})
    ys = sorted({outer[1], outer[3]} | {value for hole in holes for value in (hole[1], hole[3])
                                         if outer[1] < value < outer[3]})
    runs = []
    for y0, y1 in zip(ys, ys[1:]):
        row, start = [], None
        for x0, x1 in zip(xs, xs[1:]):
            free = not any(hole[0] <= x0 and x1 <= hole[2] and hole[1] <= y0 and y1 <= hole[3] for hole in holes)
            if free and start is None:
                start = x0
            if not free and start is not None:
                row.append((start, x0))
                start = None
        if start is not None:
            row.append((start, xs[-1]))
        runs.append((y0, y1, row))
    rects, open_runs = [], {}
    for y0, y1, row in runs:
        following = {}
        for span in row:
            following[span] = open_runs.pop(span, y0)
        for (x0, x1), bottom in open_runs.items():
            rects.append((x0, bottom, x1, y0))
        open_runs = following
    for (x0, x1), bottom in open_runs.items():
        rects.append((x0, bottom, x1, ys[-1]))
    return rects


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
    parser.add_argument("--def", dest="def_file", required=True,
                        help="final DEF, for the die, the keep-out, the corridor and the straps")
    parser.add_argument("--layers", nargs="+", required=True, help="signal layers obstructed over the whole die")
    parser.add_argument("--strap-pins", nargs="*", default=[],
                        help="layers whose straps in the keep-out become supply pin shapes")
    parser.add_argument("--clock", action="append", default=[], help="clock port, marked USE CLOCK")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        with open(args.lef) as handle:
            lef = handle.read()
        with open(args.def_file) as handle:
            def_text = handle.read()
        die, keepout, keepout_layers, openings = die_and_openings(def_text)
        straps = strap_segments(def_text, args.strap_pins, keepout)
    except (OSError, ValueError, AttributeError) as error:
        print(f"abstract: {error}")
        return 2
    for layer in args.strap_pins:
        for net in ("VDD", "VSS"):
            if not any(found == layer for found, _ in straps.get(net, [])):
                print(f"abstract: no {net} strap on {layer} crosses the keep-out")
                return 2

    # Clock ports
    for clock in args.clock:
        pattern = rf"(  PIN {re.escape(clock)}\n(?:    .*\n)*?    USE )SIGNAL( ;)"
        lef, count = re.subn(pattern, r"\1CLOCK\2", lef)
        if count != 1:
            print(f"abstract: no signal pin {clock} in {args.lef}")
            return 2

    # Strap segments in the keep-out, as further supply pin shapes
    for net, segments in straps.items():
        lines = ["    PORT"]
        for layer in args.strap_pins:
            lines.append(f"      LAYER {layer} ;")
            lines.extend("   " + rect_line(rect) for found, rect in segments if found == layer)
        lines.append("    END")
        pattern = rf"(  PIN {net}\n(?:    .*\n)*?)(  END {net}\n)"
        lef, count = re.subn(pattern, lambda match: match.group(1) + "\n".join(lines) + "\n" + match.group(2), lef)
        if count != 1:
            print(f"abstract: no supply pin {net} in {args.lef}")
            return 2

    # Obstructions
    # The abstract as written leaves gaps between the shapes it found. The
    # chip must see the signal layers closed everywhere except the keep-out on
    # its own layers, the corridor's strips and landing, and the strap pins.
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
        holes = list(openings.get(layer, []))
        if layer in keepout_layers:
            holes.append(keepout)
        holes.extend(rect for segments in straps.values() for found, rect in segments if found == layer)
        shapes[layer] = subtract(die, holes)
    lines = ["  OBS"]
    for layer in order:
        lines.append(f"    LAYER {layer} ;")
        lines.extend(rect_line(rect) for rect in shapes[layer])
    lines.append("  END")
    lef = lef[:match.start()] + "\n".join(lines) + "\n" + lef[match.end():]

    with open(args.out, "w") as handle:
        handle.write(lef)
    opened = "; ".join(f"{layer} " + ", ".join(" ".join(number(value) for value in rect) for rect in rects)
                       for layer, rects in sorted(openings.items()))
    print(f"abstract: {args.out}: {', '.join(args.layers)} obstructed over the die, keep-out "
          f"{' '.join(number(value) for value in keepout)} open on {', '.join(keepout_layers)}, "
          f"corridor open on {opened or 'no layer'}, "
          f"{sum(len(segments) for segments in straps.values())} strap pin shapes on {', '.join(args.strap_pins) or 'no layer'}, "
          f"clock pins {', '.join(args.clock) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
