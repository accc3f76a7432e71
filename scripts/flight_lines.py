#!/usr/bin/env python3
"""Flight lines between the top-level units of a placed DEF, as wide as the nets between them."""

import argparse
import collections
import glob
import math
import os
import sys

import klayout.db as db
import klayout.lay as lay

import unit_picture


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--least", type=int, default=64, help="fewest nets between two units for a line")
    args = parser.parse_args()

    lef_files = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lef_files.append(os.path.join(args.platform, "lef", "fakeram_256x64.lef"))
    sizes = unit_picture.read_sizes(lef_files)
    die, components, pins, keepouts, corridor, nets = unit_picture.read_def(args.def_file)
    labels, seeded = unit_picture.assign_units(components, nets)
    if len(labels) < 0.9 * sum(1 for c in components.values() if not unit_picture.PHYSICAL.match(c[0])):
        print("flight lines: FAIL, most cells are in no unit")
        return 1

    # Centre of each unit's cells, lanes apart
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0])
    macros = []
    for name, component in components.items():
        master, x, y, _ = component
        if unit_picture.PHYSICAL.match(master) or name not in labels:
            continue
        if master.startswith("fakeram"):
            macros.append(unit_picture.box_of(component, sizes))
            continue
        entry = sums[labels[name]]
        entry[0] += x
        entry[1] += y
        entry[2] += 1
    centres = {key: (sx / count, sy / count) for key, (sx, sy, count) in sums.items() if count}

    # Nets between two units, counted once for each pair
    pairs = collections.Counter()
    for _, members in nets:
        keys = {labels[inst] for inst, pin in members if inst in labels and pin not in unit_picture.SKIPPED_PINS}
        keys = sorted(key for key in keys if key in centres)
        for first in range(len(keys)):
            for second in range(first + 1, len(keys)):
                pairs[(keys[first], keys[second])] += 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("lines")
    layers = {}

    def layer(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0)
        return layers[name]

    top.shapes(layer("die")).insert(db.DBox(*die))
    for box in macros:
        top.shapes(layer("macro")).insert(db.DBox(*box))
    for box in keepouts:
        top.shapes(layer("keepout")).insert(db.DBox(*box))
    drawn = 0
    total = 0
    for (first, second), count in pairs.most_common():
        if count < args.least:
            continue
        width = 0.4 * math.log2(count / args.least + 1) + 0.2
        path = db.DPath([db.DPoint(*centres[first]), db.DPoint(*centres[second])], width)
        top.shapes(layer("line")).insert(path)
        (x0, y0), (x1, y1) = centres[first], centres[second]
        total += count * (abs(x1 - x0) + abs(y1 - y0))
        drawn += 1
    height = die[3] - die[1]
    for (unit, lane), (x, y) in centres.items():
        name = f"L{lane}" if lane is not None else unit_picture.UNITS[unit][0].split(",")[0]
        top.shapes(layer("dot")).insert(db.DBox(x - 1.2, y - 1.2, x + 1.2, y + 1.2))
        text = db.DText(name, db.DTrans(x + 1.8, y))
        text.size = 0.028 * height
        text.valign = db.VAlign.VAlignCenter
        top.shapes(layer("text")).insert(text)
    title = db.DText(args.title, db.DTrans(die[0], die[3] + 0.04 * height))
    title.size = 0.035 * height
    top.shapes(layer("text")).insert(title)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.clear_layers()
    style = {"die": (0x000000, 1), "macro": (0x9E9E9E, 5), "keepout": (0xD00000, 1), "line": (0x1F77B4, 0),
             "dot": (0x000000, 0), "text": (0x000000, 0)}
    for name in ("die", "macro", "keepout", "line", "dot", "text"):
        if name not in layers:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        node.fill_color, node.dither_pattern = style[name]
        node.frame_color = style[name][0]
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    width = die[2] - die[0]
    box = db.DBox(die[0] - 0.03 * width, die[1] - 0.03 * height, die[2] + 0.12 * width, die[3] + 0.1 * height)
    view.save_image_with_options(args.out, args.width, round(args.width * box.height() / box.width()), 0, 2, 0, box, False)
    print(f"flight lines: {drawn} unit pairs with {args.least} nets or more, "
          f"{total / 1e3:.0f} mm of net length between unit centres; wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
