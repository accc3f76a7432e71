#!/usr/bin/env python3
"""Pins, supply stripes and keep-out of a block's LEF abstract and layout."""

import argparse
import collections
import glob
import os
import re
import sys

KEEPOUT_LAYERS = ("M1", "M2", "M3", "M4")


def parse_lef(text):
    macro = re.search(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M)
    if not macro:
        raise ValueError("no MACRO in the abstract")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+) ;", body, re.M)
    if not size:
        raise ValueError("no SIZE in the abstract")
    pins = {}
    for found in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END \1\s*$", body, re.S | re.M):
        name, pin_body = found.groups()
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, *map(float, words[1:5])))
        if not shapes:
            raise ValueError(f"pin {name} has no shape")
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = collections.defaultdict(list)
    found = re.search(r"^\s*OBS(.*?)^\s*END\s*$", body, re.S | re.M)
    if found:
        layer = None
        for line in found.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                obstructions[layer].append(tuple(map(float, words[1:5])))
    return macro.group(1), float(size.group(1)), float(size.group(2)), pins, obstructions


GAP = 2.0


def bit_list(bits):
    """Bits as ranges, such as 0:7,16:23."""
    ranges = []
    for bit in bits:
        if ranges and bit == ranges[-1][1] + 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ",".join(f"{low}" if low == high else f"{low}:{high}" for low, high in ranges)


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    for edge, distance, along in (("west", x0, (y0 + y1) / 2), ("east", width - x1, (y0 + y1) / 2),
                                  ("south", y0, (x0 + x1) / 2), ("north", height - y1, (x0 + x1) / 2)):
        if abs(distance) < 1e-3:
            return edge, along
    return None, None


def covered(boxes, area):
    """Share of area that a union of boxes covers, by a sweep over x."""
    ax0, ay0, ax1, ay1 = area
    clipped = [(max(x0, ax0), max(y0, ay0), min(x1, ax1), min(y1, ay1)) for x0, y0, x1, y1 in boxes]
    clipped = [box for box in clipped if box[0] < box[2] and box[1] < box[3]]
    xs = sorted({x for box in clipped for x in (box[0], box[2])})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y0, y1) for x0, y0, x1, y1 in clipped if x0 <= left and x1 >= right)
        length = 0.0
        top = None
        for y0, y1 in spans:
            if top is None or y0 > top:
                length += y1 - y0
                top = y1
            elif y1 > top:
                length += y1 - top
                top = y1
        total += length * (right - left)
    return total / ((ax1 - ax0) * (ay1 - ay0))


def keepout_of_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    found = re.search(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not found:
        raise ValueError(f"no placement blockage in {path}")
    return tuple(int(value) / scale for value in found.groups())


def report(args):
    with open(args.lef) as handle:
        name, width, height, pins, obstructions = parse_lef(handle.read())
    print(f"{name}: {width:.3f} x {height:.3f} um")

    # Signal buses, split where a bus leaves a gap of more than GAP um
    buses = collections.defaultdict(list)
    for pin, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        layer, *box = shapes[0]
        edge, along = edge_of(box, width, height)
        if edge is None:
            raise ValueError(f"pin {pin} is on no edge of the outline")
        found = re.match(r"(.*)\[(\d+)\]$", pin)
        bus, bit = (found.group(1), int(found.group(2))) if found else (pin, None)
        buses[bus].append((along, bit, edge, layer))
    rows = []
    for bus, entries in buses.items():
        if len({(edge, layer) for _, _, edge, layer in entries}) != 1:
            raise ValueError(f"bus {bus} lies on more than one edge or layer")
        entries.sort()
        groups = [[entries[0]]]
        for entry in entries[1:]:
            if entry[0] - groups[-1][-1][0] > GAP:
                groups.append([])
            groups[-1].append(entry)
        for group in groups:
            bits = sorted(bit for _, bit, _, _ in group if bit is not None)
            label = bus if not bits else f"{bus}[{bit_list(bits)}]"
            rows.append((group[0][2], group[0][0], label, len(group), group[0][3], group[-1][0]))
    print(f"{'pin':28} {'count':>5} {'edge':6} {'layer':5} {'from um':>9} {'to um':>9}")
    for edge, start, label, count, layer, end in sorted(rows):
        print(f"{label:28} {count:5d} {edge:6} {layer:5} {start:9.3f} {end:9.3f}")

    # Supply stripes
    supplies = [pin for pin, (use, _) in pins.items() if use in ("POWER", "GROUND")]
    if not supplies:
        raise ValueError("no supply pin in the abstract")
    print(f"{'supply':8} {'layer':5} {'stripes':>7} {'width':>6} {'pitch':>6} {'first at':>9} {'span um':>17}")
    for pin in sorted(supplies):
        by_layer = collections.defaultdict(list)
        for layer, x0, y0, x1, y1 in pins[pin][1]:
            by_layer[layer].append((x0, y0, x1, y1))
        for layer, boxes in sorted(by_layer.items()):
            upright = boxes[0][3] - boxes[0][1] > boxes[0][2] - boxes[0][0]
            starts = sorted(box[0] if upright else box[1] for box in boxes)
            widths = {round((box[2] - box[0]) if upright else (box[3] - box[1]), 3) for box in boxes}
            pitches = {round(b - a, 3) for a, b in zip(starts, starts[1:])}
            span = (boxes[0][1], boxes[0][3]) if upright else (boxes[0][0], boxes[0][2])
            print(f"{pin:8} {layer:5} {len(boxes):7d} {'/'.join(map(str, sorted(widths))):>6} "
                  f"{'/'.join(map(str, sorted(pitches))) or '-':>6} {starts[0]:9.3f} "
                  f"{span[0]:8.3f}-{span[1]:.3f} {'x' if upright else 'y'}")

    # Keep-out
    if not args.keepout_def:
        return 0
    keepout = keepout_of_def(args.keepout_def)
    print("keep-out {:.3f} {:.3f} {:.3f} {:.3f}".format(*keepout))
    drawn = layout_in_keepout(args.keepout_def, args.platform, keepout)
    print(f"{'layer':6} {'abstract':>9} {'layout':>7}  (share of the keep-out covered)")
    names = sorted(set(obstructions) | set(drawn), key=lambda name: (not name.startswith("M"), len(name), name))
    for layer in names:
        share = covered(obstructions.get(layer, []), keepout)
        print(f"{layer:6} {100 * share:8.1f}% {100 * drawn.get(layer, 0.0):6.1f}%")
    intruders = [layer for layer in KEEPOUT_LAYERS if drawn.get(layer, 0.0) > 0]
    if intruders:
        print(f"abstract report: FAIL, the layout draws on {', '.join(intruders)} inside the keep-out")
        return 1
    return 0


def layout_in_keepout(def_file, platform, keepout):
    """Share of the keep-out that the layout draws on each layer, blockages aside."""
    import klayout.db as db

    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = ([os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
                        + sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
                        + [os.path.join(platform, "lef", "fakeram_256x64.lef")])
    config.read_lef_with_def = False
    # Cells are drawn from their LEF shapes, so a cell in the keep-out shows.
    config.macro_resolution_mode = 1
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()
    area = db.DBox(*keepout)
    region = db.Region(area.to_itype(layout.dbu))
    drawn = collections.defaultdict(db.Region)
    for index in layout.layer_indexes():
        name = layout.get_info(index).name or ""
        layer, _, purpose = name.partition(".")
        if purpose in ("BLK", "LABEL") or layer in ("", "OUTLINE") or layer.startswith("PLACEMENT"):
            continue
        shapes = db.Region(top.begin_shapes_rec_touching(index, area))
        drawn[layer] += shapes & region
    if not drawn:
        raise ValueError(f"no layer of {def_file} could be read")
    return {layer: shapes.merged().area() / region.area() for layer, shapes in drawn.items() if not shapes.is_empty()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", help="LEF abstract of the block")
    parser.add_argument("--keepout-def", help="routed DEF whose placement blockage is the keep-out")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"),
                        help="ASAP7 platform folder with lef/")
    args = parser.parse_args()
    try:
        return report(args)
    except (OSError, ValueError, AttributeError) as error:
        print(f"abstract report: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
