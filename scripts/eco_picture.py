#!/usr/bin/env python3
"""Draw the wiring of a metal-only patch and its cells from the routed DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

from unit_picture import PHYSICAL, box_of, read_sizes, section

PATCH_LAYERS = ("M2", "M3", "M4")
# label, fill, frame
STYLES = {
    "M2": ("patch M2", 0x1F5FD0, 0x1F5FD0),
    "M3": ("patch M3", 0xE0302A, 0xE0302A),
    "M4": ("patch M4", 0x1A9A3A, 0x1A9A3A),
    "via": ("patch vias", 0x000000, 0x000000),
    "faint M2": ("other nets, M2", 0xC9D6F0, 0xC9D6F0),
    "faint M3": ("other nets, M3", 0xF2CFCD, 0xF2CFCD),
    "faint M4": ("other nets, M4", 0xC8E6CF, 0xC8E6CF),
    "cell": ("cells", 0xFFFFFF, 0xB4B4B4),
    "spare": ("spares used", 0xF5B800, 0x8A6800),
    "flop": ("changed registers", 0xB05CC8, 0x5E2870),
    "idle": ("other spares of cluster", 0xFFFFFF, 0xE08A00),
    "black": ("", 0x000000, 0x000000),
    "frame": ("", 0xFFFFFF, 0x000000),
    "text": ("", 0x000000, 0x000000),
}
ORDER = ("faint M4", "faint M3", "faint M2", "cell", "idle", "spare", "flop", "M4", "M3", "M2", "via", "black", "frame",
         "text")
TOKEN = re.compile(r"[()]|[^\s()]+")


class Missing(Exception):
    pass


def read_technology(lef_files):
    widths, vias = {}, {}
    block, kind, layer = None, None, None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if block is None:
                    if words[0] in ("LAYER", "VIA", "MACRO") and len(words) >= 2 and words[-1] != ";":
                        block, kind, layer = words[1], words[0], None
                        if kind == "VIA":
                            vias[block] = []
                elif words[0] == "END" and len(words) >= 2 and words[1] == block:
                    block = None
                elif kind == "LAYER" and words[0] == "WIDTH" and block not in widths:
                    widths[block] = float(words[1])
                elif kind == "VIA" and words[0] == "LAYER":
                    layer = words[1]
                elif kind == "VIA" and words[0] == "RECT":
                    vias[block].append((layer, tuple(float(value) for value in words[1:5])))
    return widths, vias


def read_def_vias(text, scale):
    vias = {}
    found = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    for entry in found.group(1).split(";") if found else ():
        name = re.search(r"-\s+(\S+)", entry)
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        # Vias made from a rule are the power grid's, never a signal net's.
        if name and rects:
            vias[name.group(1)] = [(layer, tuple(int(value) / scale for value in values)) for layer, *values in rects]
    return vias


# Each routing statement gives wires, rectangles and vias on its layer. A wire
# end extends by half the wire's width unless the point gives its own extension.
def route_shapes(routing, widths, vias, scale):
    wires, pads, cuts = [], [], []
    for statement in re.split(r"\bNEW\b", routing):
        tokens = TOKEN.findall(statement)
        if not tokens:
            continue
        layer, position, point, virtual = tokens[0], 1, None, False
        half = widths.get(layer, 0.0) / 2
        while position < len(tokens):
            token = tokens[position]
            if token == "(":
                close = tokens.index(")", position)
                values = tokens[position + 1:close]
                x = point[0] if values[0] == "*" else int(values[0]) / scale
                y = point[1] if values[1] == "*" else int(values[1]) / scale
                extension = int(values[2]) / scale if len(values) > 2 else half
                if point is not None and not virtual:
                    (x1, y1, e1), (x2, y2, e2) = sorted((point, (x, y, extension)))
                    if y1 == y2:
                        wires.append((layer, (x1 - e1, y1 - half, x2 + e2, y1 + half)))
                    elif x1 == x2:
                        wires.append((layer, (x1 - half, y1 - e1, x1 + half, y2 + e2)))
                    else:
                        raise ValueError(f"diagonal wire on {layer} at ({x}, {y})")
                point, virtual, position = (x, y, extension), False, close + 1
            elif token == "RECT":
                dx1, dy1, dx2, dy2 = (int(value) / scale for value in tokens[position + 2:position + 6])
                wires.append((layer, (point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2)))
                position += 7
            elif token == "VIRTUAL":
                virtual, position = True, position + 1
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                position += 2
            elif token == "TAPER":
                position += 1
            elif token == "+":
                break
            elif token in vias:
                for via_layer, (left, bottom, right, top) in vias[token]:
                    box = (point[0] + left, point[1] + bottom, point[0] + right, point[1] + top)
                    (cuts if via_layer.startswith("V") else pads).append((via_layer, box))
                position += 1
            else:
                raise ValueError(f"unknown word {token} in the wiring on {layer}")
    return wires, pads, cuts


def read_def(path, widths, lef_vias):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) / scale for value in
           re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    vias = dict(lef_vias)
    vias.update(read_def_vias(text, scale))

    components = {}
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, x, y, orient = found.groups()
            components[name.replace("\\", "")] = (master, int(x) / scale, int(y) / scale, orient)

    nets = {}
    for entry in section(text, "NETS").split(";\n"):
        found = re.match(r"\s*-\s+(\S+)", entry)
        if not found:
            continue
        start = entry.find("+ ROUTED")
        nets[found.group(1).replace("\\", "")] = entry[start + len("+ ROUTED"):] if start >= 0 else ""
    return die, components, nets, vias, scale


def overlaps(box, window):
    return box[0] < window[2] and box[2] > window[0] and box[1] < window[3] and box[3] > window[1]


def bounds(boxes):
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def read_names(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def register_pattern(text):
    return re.compile(re.escape(text).replace(r"\*", ".*") + "$")


def draw(args):
    widths, lef_vias = read_technology(args.lef)
    sizes = read_sizes(args.lef)
    missing_widths = [layer for layer in PATCH_LAYERS if layer not in widths]
    if missing_widths:
        raise ValueError(f"no wire width for {', '.join(missing_widths)} in the LEF")
    die, components, nets, vias, scale = read_def(args.def_file, widths, lef_vias)

    # Patch nets and marked cells, each of which must be in the DEF
    patch_nets = read_names(args.nets)
    spares = [line.split()[1] for line in read_names(args.patch) if line.split()[0] == "spare"]
    flops = []
    for text in args.register:
        pattern = register_pattern(text)
        found = sorted(name for name, (master, *_) in components.items()
                       if pattern.match(name.split("$")[0]) and not PHYSICAL.match(master))
        if not found:
            raise Missing(f"no cell of the register {text} in {args.def_file}")
        flops += [name for name in found if name not in flops]
    missing = [f"net {name}" for name in patch_nets if name not in nets]
    missing += [f"cell {name}" for name in spares if name not in components]
    if missing:
        raise Missing(f"{len(missing)} of the patch's nets and cells are not in {args.def_file}: {', '.join(missing)}")
    if not patch_nets:
        raise ValueError(f"no net in {args.nets}")

    # Patch wiring
    bright, marks, counts, skipped = [], [], {}, {}
    for name in patch_nets:
        wires, pads, cuts = route_shapes(nets[name], widths, vias, scale)
        counts[name] = sum(1 for layer, _ in wires if layer in PATCH_LAYERS)
        for layer, box in wires + pads:
            if layer in PATCH_LAYERS:
                bright.append((layer, box))
            else:
                skipped[layer] = skipped.get(layer, 0) + 1
        marks += [box for layer, box in cuts if layer in ("V1", "V2", "V3")]
    if not bright:
        raise ValueError("the patch nets have no wiring on M2 to M4")

    def cell_box(name):
        if components[name][0] not in sizes:
            raise ValueError(f"no size for {components[name][0]} in the LEF")
        return box_of(components[name], sizes)

    # Window around the patch and the marked cells
    spare_boxes = {name: cell_box(name) for name in spares}
    flop_boxes = {name: cell_box(name) for name in flops}
    window = bounds([box for _, box in bright] + marks + list(spare_boxes.values()) + list(flop_boxes.values()))
    window = (max(die[0], window[0] - args.margin), max(die[1], window[1] - args.margin),
              min(die[2], window[2] + args.margin), min(die[3], window[3] + args.margin))
    width = window[2] - window[0]
    height = window[3] - window[1]

    def clipped(box):
        return (max(box[0], window[0]), max(box[1], window[1]), min(box[2], window[2]), min(box[3], window[3]))

    # Other nets in the window
    faint = []
    patch_set = set(patch_nets)
    for name, routing in nets.items():
        if name in patch_set or not routing:
            continue
        wires, pads, _ = route_shapes(routing, widths, vias, scale)
        faint += [(layer, clipped(box)) for layer, box in wires + pads if layer in PATCH_LAYERS and overlaps(box, window)]

    # Cells in the window, and the other spares of the used spares' clusters
    clusters = sorted({found.group(1) for found in (re.match(r"spare_(\d+)_", name) for name in spares) if found})
    cells, idle = [], []
    for name, component in components.items():
        if PHYSICAL.match(component[0]) or name in spare_boxes or name in flop_boxes:
            continue
        box = cell_box(name)
        if not overlaps(box, window):
            continue
        if any(name.startswith(f"spare_{cluster}_") for cluster in clusters):
            idle.append(box)
        else:
            cells.append(clipped(box))

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco_patch")
    layers = {key: layout.layer(index + 1, 0) for index, key in enumerate(ORDER)}

    def insert(key, box):
        top.shapes(layers[key]).insert(db.DBox(*box))

    def label(text, x, y, size, align=db.HAlign.HAlignLeft):
        shape = db.DText(text, db.DTrans(x, y))
        shape.size = size
        shape.halign = align
        shape.valign = db.VAlign.VAlignCenter
        top.shapes(layers["text"]).insert(shape)

    def line(x1, y1, x2, y2, thickness):
        top.shapes(layers["black"]).insert(db.DPath([db.DPoint(x1, y1), db.DPoint(x2, y2)], thickness))

    for key, boxes in (("cell", cells), ("idle", idle), ("spare", spare_boxes.values()), ("flop", flop_boxes.values())):
        for box in boxes:
            insert(key, box)
    for layer, box in faint:
        insert("faint " + layer, box)
    for layer, box in bright:
        insert(layer, box)

    # Cuts are 18 to 24 nm, under a pixel here, so each is drawn as a hollow
    # marker of a fixed share of the window. The M2 stubs between a pin's via
    # and the M3 via are shorter than two markers and would vanish under solid
    # ones.
    marker = width / 500
    for box in marks:
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        insert("via", (x - marker, y - marker, x + marker, y + marker))

    # Names of the marked cells, in a column at each side of the window with a
    # leader to the cell, because the registers sit in neighbouring rows
    text_size = 0.016 * height
    spacing = 1.5 * text_size
    sides = {"left": [], "right": []}
    for name, box in list(spare_boxes.items()) + list(flop_boxes.items()):
        text = name.split("$")[0].replace("u_regs.", "")
        side = "left" if (box[0] + box[2]) / 2 < (window[0] + window[2]) / 2 else "right"
        sides[side].append((box, text))
    for side, entries in sides.items():
        if not entries:
            continue
        entries.sort(key=lambda entry: -(entry[0][1] + entry[0][3]) / 2)
        middle = sum((box[1] + box[3]) / 2 for box, _ in entries) / len(entries)
        first = min(middle + spacing * (len(entries) - 1) / 2, window[3] - spacing)
        longest = 0.9 * text_size * max(len(text) for _, text in entries) + 0.3 * text_size
        for position, (box, text) in enumerate(entries):
            y = first - position * spacing
            if side == "left":
                x = window[0] + 0.01 * width
                label(text, x, y, text_size)
                line(x + longest, y, box[0], (box[1] + box[3]) / 2, width / 1000)
            else:
                x = window[2] - 0.01 * width
                label(text, x, y, text_size, db.HAlign.HAlignRight)
                line(x - longest, y, box[2], (box[1] + box[3]) / 2, width / 1000)

    # Frame, scale bar and window corners
    insert("frame", window)
    step = next(length for length in (1, 2, 5, 10, 20, 50, 100) if length >= width / 6)
    bar_y = window[1] - 0.05 * height
    insert("black", (window[0], bar_y - 0.004 * height, window[0] + step, bar_y + 0.004 * height))
    label(f"{step} um", window[0] + step + 0.01 * width, bar_y, text_size)
    label(f"window x {window[0]:.1f} to {window[2]:.1f} um, y {window[1]:.1f} to {window[3]:.1f} um",
          window[2] - 0.01 * width, bar_y, text_size, db.HAlign.HAlignRight)

    # Legend in three columns under the window
    swatch = 1.2 * text_size
    columns = (("M2", "M3", "M4", "via"), ("faint M2", "faint M3", "faint M4"), ("spare", "flop", "idle", "cell"))
    for column, keys in enumerate(columns):
        x = window[0] + column * 0.34 * width
        y = bar_y - 0.07 * height
        for key in keys:
            if key == "via":
                insert(key, (x + swatch / 2 - marker, y - marker, x + swatch / 2 + marker, y + marker))
            elif key in PATCH_LAYERS or key.startswith("faint"):
                insert(key, (x, y - 0.15 * swatch, x + swatch, y + 0.15 * swatch))
            else:
                insert(key, (x, y - swatch / 2, x + swatch, y + swatch / 2))
            text = STYLES[key][0] + (f" {', '.join(clusters)}" if key == "idle" else "")
            label(text, x + 1.5 * swatch, y, text_size)
            y -= 1.6 * swatch
    legend_bottom = bar_y - 0.07 * height - 4 * 1.6 * swatch

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    index = view.show_layout(layout, False)
    view.clear_layers()

    # Dither patterns: 0 solid, 1 hollow. The patch's M4 is drawn widest and
    # first, so that M2 and M3 on top of it stay visible.
    for key in ORDER:
        _, fill, frame = STYLES[key]
        node = lay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layers[key]).layer}/0@{index + 1}"
        node.fill_color = fill
        node.frame_color = frame
        node.dither_pattern = 1 if key in ("cell", "idle", "via", "frame") else 0
        node.width = {"M4": 4, "M3": 3, "M2": 2, "idle": 2}.get(key, 1)
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view_box = db.DBox(window[0] - 0.02 * width, legend_bottom, window[2] + 0.02 * width, window[3] + 0.02 * height)
    pixels_high = round(args.width * view_box.height() / view_box.width())
    view.save_image_with_options(args.out, args.width, pixels_high, 0, 2, 0, view_box, False)

    print(f"eco picture: {len(patch_nets)} patch nets with {sum(counts.values())} wires on M2 to M4 and {len(marks)} vias, "
          f"{len(spares)} spares used, {len(flops)} changed registers")
    for name in patch_nets:
        print(f"  {name:24} {counts[name]:4d} wires" + ("" if counts[name] else ", unrouted"))
    for layer in sorted(skipped):
        print(f"  not drawn: {skipped[layer]} {layer} shapes of the patch nets")
    print(f"  window x {window[0]:.2f} to {window[2]:.2f} um, y {window[1]:.2f} to {window[3]:.2f} um, "
          f"{len(cells)} other cells, {len(faint)} other wires")
    print(f"eco picture: wrote {args.out}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="routed DEF of the change")
    parser.add_argument("--nets", required=True, help="patch nets, one a line")
    parser.add_argument("--patch", required=True, help="patch description, with a line 'spare NAME' for each spare used")
    parser.add_argument("--register", action="append", default=[], help="changed register, * as wildcard")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEF")
    parser.add_argument("--margin", type=float, default=5.0, help="margin around the patch in um")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--width", type=int, default=1000, help="width in pixels")
    args = parser.parse_args()
    try:
        return draw(args)
    except Missing as error:
        print(f"eco picture: FAIL, {error}")
        return 1
    except (OSError, ValueError, AttributeError, LookupError) as error:
        print(f"eco picture: FAIL, {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
