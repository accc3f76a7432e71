#!/usr/bin/env python3
"""Draw a placed DEF with every top-level unit in its own colour."""

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# label, instance prefixes, colour
UNITS = (
    ("u_search", ("u_search",), 0x1F77B4),
    ("g_lane[0] to [6]", ("g_lane",), 0x1E7B1E),
    ("u_feed", ("u_feed",), 0xFF7F0E),
    ("u_interp_fwd, _bwd", ("u_interp_fwd", "u_interp_bwd"), 0x8C564B),
    ("u_win_fwd", ("u_win_fwd",), 0x9467BD),
    ("u_win_bwd", ("u_win_bwd",), 0xE377C2),
    ("u_cur", ("u_cur",), 0x17BECF),
    ("u_intra", ("u_intra",), 0xBCBD22),
    ("u_best", ("u_best",), 0xD62728),
    ("u_in", ("u_in",), 0xFFBB78),
    ("u_line", ("u_line",), 0x4A6FA5),
    ("u_out", ("u_out",), 0xFF9896),
    ("u_regs", ("u_regs",), 0xF2C300),
    ("resets, scan, other", ("u_rst_core", "u_rst_cfg"), 0x9E9E9E),
)
# Each lane has its own green and its number at the middle of its registers.
LANE_SHADES = (0x0B4F1A, 0x1E7B1E, 0x2E9E3A, 0x52B356, 0x7CC77B, 0xA3D99A, 0xC9EBBF)
OTHER = len(UNITS) - 1
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
# Nets wider than this (clocks, resets, enables) say nothing of a cell's unit.
MAX_NET_PINS = 16
SKIPPED_PINS = {"CLK", "SI", "SE", "clk"}
PIN_GROUPS = (
    ("s_axis_*", re.compile(r"^s_axis_")),
    ("m_axis_*", re.compile(r"^m_axis_")),
    ("s_axil_*, irq", re.compile(r"^(s_axil_|irq$)")),
    ("clocks, resets, scan", re.compile(r"^(clk_|rst_|scan_)")),
)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    if not found:
        raise ValueError(f"no {name} section")
    return found.group(1)


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(v) / scale for v in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)

    pins = []
    for entry in section(text, "PINS").split(";"):
        found = re.search(r"-\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found and "USE POWER" not in entry and "USE GROUND" not in entry:
            pins.append((found.group(1), int(found.group(2)) / scale, int(found.group(3)) / scale))

    keepouts, corridor = [], []
    blockages = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if blockages:
        for found in re.finditer(r"PLACEMENT\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages.group(1)):
            keepouts.append([int(v) / scale for v in found.groups()])
        # Routing blockages other than the keep-out's own are the corridor.
        for found in re.finditer(r"LAYER\s+\S+\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", blockages.group(1)):
            box = [int(v) / scale for v in found.groups()]
            if box not in keepouts and box not in corridor:
                corridor.append(box)

    nets = []
    for entry in section(text, "NETS").split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        members = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry) if inst != "PIN"]
        nets.append((found.group(1), members))
    return die, components, pins, keepouts, corridor, nets


def unit_of_name(name):
    for index, (_, prefixes, _) in enumerate(UNITS):
        for prefix in prefixes:
            if name == prefix or name.startswith(prefix + ".") or name.startswith(prefix + "["):
                return index
    if name.startswith("scan_"):
        return OTHER
    return None


def lane_of_name(name):
    found = re.match(r"g_lane\[(\d+)\]", name)
    return int(found.group(1)) if found else None


# Synthesis flattens the design and names only the registers and SRAMs after
# their hierarchy. Every other cell takes the unit of its neighbours on small
# signal nets, in waves outwards from the named ones.
def assign_units(components, nets):
    labels = {}
    for name, (master, *_) in components.items():
        if PHYSICAL.match(master):
            continue
        unit = unit_of_name(name)
        if unit is not None:
            labels[name] = (unit, lane_of_name(name))
    seeded = len(labels)

    neighbours = collections.defaultdict(list)
    for _, members in nets:
        cells = {inst for inst, pin in members if pin not in SKIPPED_PINS and inst in components}
        if len(cells) < 2 or len(cells) > MAX_NET_PINS:
            continue
        for inst in cells:
            neighbours[inst].extend(cell for cell in cells if cell != inst)

    # A cell takes the most common label among its labelled neighbours.
    frontier = {cell for name in labels for cell in neighbours[name] if cell not in labels}
    while frontier:
        found = {}
        for cell in frontier:
            if PHYSICAL.match(components[cell][0]):
                continue
            votes = collections.Counter(labels[other] for other in neighbours[cell] if other in labels)
            if votes:
                found[cell] = max(sorted(votes), key=lambda label: votes[label])
        if not found:
            break
        labels.update(found)
        frontier = {cell for name in found for cell in neighbours[name] if cell not in labels}
    return labels, seeded


def box_of(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def draw(args):
    platform = args.platform
    lef_files = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lef_files.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))
    sizes = read_sizes(lef_files)
    die, components, pins, keepouts, corridor, nets = read_def(args.def_file)
    labels, seeded = assign_units(components, nets)
    if not keepouts:
        raise ValueError("no placement blockage, so no keep-out to draw")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("units")
    layers = {}

    def layer(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return layers[key]

    def insert(key, box):
        top.shapes(layer(key)).insert(db.DBox(*box))

    def label(text, x, y, size, rotate=False, centre=False):
        shape = db.DText(text, db.DTrans(db.DTrans.R90 if rotate else db.DTrans.R0, x, y))
        shape.size = size
        if centre:
            shape.halign = db.HAlign.HAlignCenter
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layer(("text",))).insert(shape)

    # Cells
    counts = collections.Counter()
    cells = collections.defaultdict(db.Region)
    macros = []
    for name, component in components.items():
        master = component[0]
        if PHYSICAL.match(master):
            continue
        if master not in sizes:
            raise ValueError(f"no size for {master}")
        box = box_of(component, sizes)
        unit, lane = labels.get(name, (OTHER, None))
        counts[unit] += 1
        if master.startswith("fakeram"):
            macros.append((unit, box))
        else:
            cells[("cell", unit, lane or 0)].insert(db.DBox(*box).to_itype(layout.dbu))
    left_over = sum(1 for name, c in components.items() if not PHYSICAL.match(c[0]) and name not in labels)

    # Each unit is drawn as the merged area of its cells, grown by half a row
    # and shrunk back, so that the gaps between rows do not stripe it.
    grow = round(0.15 / layout.dbu)
    for key in sorted(cells):
        top.shapes(layer(key)).insert(cells[key].sized(grow).sized(-grow))

    # SRAMs, keep-out and die
    for unit, box in macros:
        insert(("macro", unit), box)
        insert(("frame",), box)
    for box in keepouts:
        insert(("keepout",), box)
    for box in corridor:
        insert(("corridor",), box)
    insert(("die",), die)

    # Pins are a few tens of nm, so each is drawn as a marker of 1.2 um.
    width = die[2] - die[0]
    height = die[3] - die[1]
    marker = 0.6
    text_size = 0.03 * height
    for text, pattern in PIN_GROUPS:
        chosen = [(x, y) for name, x, y in pins if pattern.match(name)]
        if not chosen:
            raise ValueError(f"no pin matches the group {text}")
        for x, y in chosen:
            insert(("pin",), (x - marker, y - marker, x + marker, y + marker))
        cx = sum(x for x, _ in chosen) / len(chosen)
        cy = sum(y for _, y in chosen) / len(chosen)
        gap = 0.035 * height
        if abs(cy - die[3]) < 1.0:
            label(text, cx, die[3] + gap, text_size, centre=True)
        elif abs(cy - die[1]) < 1.0:
            label(text, cx, die[1] - gap, text_size, centre=True)
        elif abs(cx - die[0]) < 1.0:
            label(text, die[0] - gap, cy, text_size, rotate=True, centre=True)
        else:
            label(text, die[2] + gap, cy, text_size, rotate=True, centre=True)
    unplaced = [name for name, *_ in pins if not any(pattern.match(name) for _, pattern in PIN_GROUPS)]
    if unplaced:
        raise ValueError(f"pins in no pin group: {unplaced[:5]}")

    # Lane numbers
    for lane in range(len(LANE_SHADES)):
        spots = sorted((x, y) for name, (_, x, y, _) in components.items() if lane_of_name(name) == lane)
        if not spots:
            raise ValueError(f"no register of lane {lane}")
        xs = sorted(x for x, _ in spots)
        ys = sorted(y for _, y in spots)
        x, y = xs[len(xs) // 2], ys[len(ys) // 2]
        half = 0.6 * text_size
        insert(("tag",), (x - half, y - 1.2 * half, x + half, y + 1.2 * half))
        label(str(lane), x, y, 1.3 * text_size, centre=True)

    # Legend
    legend_x = die[2] + 0.1 * width
    swatch = 0.04 * height
    y = die[3] - swatch
    for index, (text, _, colour) in enumerate(UNITS):
        if index == 1:
            part = swatch / len(LANE_SHADES)
            for lane in range(len(LANE_SHADES)):
                insert(("cell", 1, lane), (legend_x + lane * part, y, legend_x + (lane + 1) * part, y + swatch))
        else:
            insert(("cell", index, 0), (legend_x, y, legend_x + swatch, y + swatch))
        label(text, legend_x + 1.5 * swatch, y + swatch / 2, text_size)
        y -= 1.55 * swatch
    y -= 0.5 * swatch
    for keys, text in (((("macro", OTHER), ("frame",)), "SRAM, hatched"),
                       (((("keepout",),)), "sensor keep-out"),
                       (((("corridor",),)), "sensor corridor") if corridor else ((), ""),
                       (((("pin",),)), "signal pins")):
        if not keys:
            continue
        for key in keys:
            if key == ("pin",):
                insert(key, (legend_x + swatch / 2 - marker, y + swatch / 2 - marker,
                             legend_x + swatch / 2 + marker, y + swatch / 2 + marker))
            else:
                insert(key, (legend_x, y, legend_x + swatch, y + swatch))
        label(text, legend_x + 1.5 * swatch, y + swatch / 2, text_size)
        y -= 1.55 * swatch

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.clear_layers()

    def show(key, fill, frame, dither=0, line=1):
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = dither
        node.width = line
        view.insert_layer(view.end_layers(), node)

    # Dither patterns: 0 solid, 1 hollow, 5 diagonal hatch
    for key in sorted(layers, key=lambda key: ("die", "cell", "macro", "frame", "keepout", "corridor", "pin", "tag", "text").index(key[0])):
        kind = key[0]
        if kind == "cell":
            colour = LANE_SHADES[key[2]] if key[1] == 1 else UNITS[key[1]][2]
            show(key, colour, colour)
        elif kind == "macro":
            show(key, UNITS[key[1]][2], UNITS[key[1]][2], dither=5)
        elif kind in ("frame", "die"):
            show(key, 0x000000, 0x000000, dither=1, line=2 if kind == "frame" else 1)
        elif kind == "keepout":
            show(key, 0xFFFFFF, 0xD00000, line=3)
        elif kind == "corridor":
            show(key, 0xD00000, 0xD00000, line=1)
        elif kind == "tag":
            show(key, 0xFFFFFF, 0x000000)
        else:
            show(key, 0x000000, 0x000000)

    total = sum(counts.values())
    print(f"unit picture: {total} cells and SRAMs from {args.def_file}, {seeded} named by their hierarchy, "
          f"{total - seeded - left_over} assigned by their nets, {left_over} in no unit")
    for position, (text, _, _) in enumerate(UNITS):
        print(f"  {text:22} {counts[position]:6d}")
    # Most cells must land in a unit, or the picture says little.
    if left_over > 0.05 * total:
        print(f"unit picture: FAIL, {left_over} of {total} cells are in no unit")
        return 1

    view.max_hier()
    view_box = db.DBox(die[0] - 0.09 * width, min(die[1] - 0.1 * height, y + swatch), legend_x + 0.56 * width,
                       die[3] + 0.1 * height)
    pixels_high = round(args.width * view_box.height() / view_box.width())
    view.save_image_with_options(args.out, args.width, pixels_high, 0, 2, 0, view_box, False)
    print(f"unit picture: wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder with lef/")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1400, help="width in pixels")
    args = parser.parse_args()
    try:
        return draw(args)
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"unit picture: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
