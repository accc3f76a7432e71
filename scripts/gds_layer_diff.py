#!/usr/bin/env python3
"""Layers on which two GDS files of one block differ, by an XOR of each layer."""

import argparse
import re
import sys

import klayout.db as db

def layer_names(path):
    """(layer, datatype) to the names that the kit's layer properties give them."""
    names = {}
    for match in re.finditer(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]*?)\s*</name>", open(path).read()):
        names[(int(match.group(1)), int(match.group(2)))] = " ".join(match.group(3).split())
    if not names:
        sys.exit(f"gds_layer_diff: no layer names in {path}")
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--top", required=True)
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--layers", nargs="*", help="compare only these layers, by name (M2 stands for M2 drawing)")
    parser.add_argument("--allowed", nargs="*", help="layers that may differ, by name (M2 stands for M2 drawing)")
    parser.add_argument("--threads", type=int, default=4)
    options = parser.parse_args()

    names = layer_names(options.layer_properties)
    layouts = []
    for path in (options.before, options.after):
        layout = db.Layout()
        layout.read(path)
        if not layout.has_cell(options.top):
            sys.exit(f"gds_layer_diff: {path} has no cell {options.top}")
        layouts.append(layout)

    layers = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.add((info.layer, info.datatype))
    if not layers:
        sys.exit("gds_layer_diff: no layers read")

    if options.layers is not None:
        wanted = {name if " " in name else name + " drawing" for name in options.layers}
        layers = {key for key in layers if names.get(key) in wanted}
        if len(layers) != len(wanted):
            sys.exit(f"gds_layer_diff: not every layer of {', '.join(options.layers)} is in the files")

    store = db.DeepShapeStore()
    store.threads = options.threads
    changed = []
    print(f"{'layer':22} {'XOR area um2':>14} {'polygons':>9}")
    for layer, datatype in sorted(layers):
        regions = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            top = layout.cell(options.top)
            if index is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(top.begin_shapes_rec(index), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        area = difference.area() * layouts[0].dbu ** 2
        name = names.get((layer, datatype), f"{layer}/{datatype}")
        if count:
            changed.append(name)
        print(f"{name:22} {area:14.4f} {count:9d}")
    print(f"layers that differ: {', '.join(changed) if changed else 'none'}")
    if options.allowed is not None:
        allowed = {name if " " in name else name + " drawing" for name in options.allowed}
        others = [name for name in changed if name not in allowed]
        if others:
            print(f"FAIL  layers outside {', '.join(options.allowed)} differ: {', '.join(others)}")
            return 1
        print(f"PASS  only {', '.join(options.allowed) or 'no layer'} may differ, and no other layer does")
    return 0


if __name__ == "__main__":
    sys.exit(main())
