#!/usr/bin/env python3
"""Stream a routed DEF to GDS with the kit's cell layouts."""

import argparse
import fnmatch
import glob
import os
import sys

import klayout.db as db

# fakeram_256x64 has no layout in the kit, so it stays an empty cell, as in a
# stock block.
ALLOW_EMPTY = ["fakeram_*"]
# Via layers of the platform's layer map: V1 to V7 carry signals, V8 the supply.
VIA_LAYERS = {"V1": (21, 0), "V2": (25, 0), "V3": (35, 0), "V4": (45, 0),
              "V5": (55, 0), "V6": (65, 0), "V7": (75, 0), "V8": (85, 0)}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    platform = os.path.abspath(args.platform)
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options

    # LEF paths are given in full. Paths in the .lyt count from the DEF's
    # folder, and a via whose LEF is not found is dropped with a warning only.
    lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    lefs += sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs += [os.path.join(platform, "lef", "fakeram_256x64.lef")]
    config = options.lefdef_config
    config.lef_files = lefs
    config.read_lef_with_def = False
    # Cells are taken from the GDS alone, never drawn from their LEF.
    config.macro_resolution_mode = 2
    options.lefdef_config = config

    layout = db.Layout()
    layout.read(os.path.abspath(args.def_file), options)
    top = layout.top_cell()
    print(f"read {args.def_file}: top cell {top.name}")

    for path in sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds"))):
        if "SRAM" in os.path.basename(path):
            continue
        layout.read(path)
        print(f"merged {path}")

    merged = db.Layout()
    merged.dbu = layout.dbu
    merged_top = merged.create_cell(top.name)
    merged_top.copy_tree(top)

    empty = []
    for cell in merged.each_cell():
        if cell.cell_index() == merged_top.cell_index() or not cell.is_empty():
            continue
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in ALLOW_EMPTY):
            empty.append(cell.name)
    if empty:
        print(f"error: {len(empty)} cells have no layout, such as {', '.join(sorted(empty)[:10])}")
        return 1

    missing = []
    for name, (layer, datatype) in VIA_LAYERS.items():
        index = merged.find_layer(layer, datatype)
        count = 0
        if index is not None:
            iterator = merged_top.begin_shapes_rec(index)
            while not iterator.at_end() and count < 1000:
                count += 1
                iterator.next()
        print(f"{name} ({layer}/{datatype}): {'1000 or more' if count >= 1000 else count} shapes")
        if not count:
            missing.append(name)
    if missing:
        print(f"error: no shapes on the via layers {', '.join(missing)}")
        return 1

    merged.write(args.out)
    print(f"wrote {args.out}: {sum(1 for _ in merged.each_cell())} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
