#!/usr/bin/env python3
"""Splice the patch nets' routing into the patched DEF, and check the result."""

import argparse
import re
import sys
from pathlib import Path

PATCH_METALS = ("M1", "M2", "M3", "M4")
PATCH_CUTS = ("V1", "V2", "V3")
ENTRY_START = re.compile(r"^\s*- (\S+)")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class Def:
    """A DEF split into the text ahead of NETS, the NETS entries and the rest."""

    def __init__(self, path):
        self.path = path
        lines = Path(path).read_text().splitlines(keepends=True)
        try:
            start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
            end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
        except StopIteration:
            raise SystemExit(f"FAIL  {path}: no NETS section")
        self.head = lines[:start]
        self.nets_line = lines[start]
        self.tail = lines[end:]
        self.nets = {}
        entry = []
        for line in lines[start + 1:end]:
            if not entry and not ENTRY_START.match(line):
                raise SystemExit(f"FAIL  {path}: unparsed line in NETS: {line.strip()[:80]}")
            entry.append(line)
            if line.rstrip().endswith(";"):
                name = ENTRY_START.match(entry[0]).group(1)
                self.nets[name] = "".join(entry)
                entry = []
        if entry:
            raise SystemExit(f"FAIL  {path}: NETS entry {entry[0].split()[1]} has no end")

    def section(self, keyword):
        """Lines of a section ahead of NETS, such as SPECIALNETS, without its end line."""
        lines = []
        inside = False
        for line in self.head:
            if line.startswith(keyword + " "):
                inside = True
            elif line.startswith("END " + keyword):
                return lines
            if inside:
                lines.append(line)
        return lines

    def placements(self, names):
        """Location, orientation and master of the named components."""
        found = {}
        for line in self.section("COMPONENTS"):
            match = COMPONENT.match(line)
            if match and match.group(1) in names:
                found[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        return found

    def port_shapes(self, nets):
        """Shapes of the top-level pins on the given nets: {pin: [(layer, rect)]}."""
        text = "".join(self.section("PINS"))
        shapes = {}
        for entry in re.split(r"\n\s*- ", text)[1:]:
            name = entry.split()[0]
            net = re.search(r"\+ NET (\S+)", entry)
            if not net or net.group(1) not in nets:
                continue
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if not place:
                raise SystemExit(f"FAIL  {self.path}: pin {name} has no place")
            x, y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            shapes[name] = []
            for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry):
                x0, y0, x1, y1 = map(int, box)
                corners = [rotate(cx, cy, orient) for cx, cy in ((x0, y0), (x1, y1))]
                xs = sorted(c[0] + x for c in corners)
                ys = sorted(c[1] + y for c in corners)
                shapes[name].append((layer, (xs[0], ys[0], xs[1], ys[1])))
        return shapes


def rotate(x, y, orient):
    """A point turned by a pin's orientation about its origin."""
    return {"N": (x, y), "W": (-y, x), "S": (-x, -y), "E": (y, -x),
            "FN": (-x, y), "FW": (-y, -x), "FS": (x, -y), "FE": (y, x)}[orient]


def connections(entry):
    """Text of a NETS entry ahead of its routing, with its spacing evened out."""
    return " ".join(entry.split("+ ROUTED")[0].split()).rstrip(" ;")


def routing(entry):
    return entry.split("+ ROUTED", 1)[1] if "+ ROUTED" in entry else ""


class Lef:
    """Layers, vias and cell pins of the kit's LEFs, in DEF units."""

    def __init__(self, paths, units=1000):
        self.units = units
        self.layer_type = {}
        self.width = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            text = re.sub(r"#[^\n]*", "", Path(path).read_text())
            text = re.sub(r'"[^"]*"', '""', text)
            text = re.sub(r"^\s*PROPERTYDEFINITIONS\b.*?^\s*END PROPERTYDEFINITIONS", "", text, flags=re.M | re.S)
            self.read(text.splitlines())

    def dbu(self, value):
        return round(float(value) * self.units)

    def read(self, lines):
        block = None
        name = None
        layer = None
        macro = None
        pin = None
        in_port = False
        for raw in lines:
            words = raw.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if block is None:
                if key in ("LAYER", "VIA", "MACRO") and len(words) > 1:
                    block, name = key, words[1]
                    if key == "VIA":
                        self.vias[name] = []
                    elif key == "MACRO":
                        macro = self.macros.setdefault(name, {"size": (0, 0), "pins": {}})
                continue
            if key == "END" and len(words) > 1 and words[1] == name and pin is None:
                block = None
                continue
            if block == "LAYER":
                if key == "TYPE":
                    self.layer_type[name] = words[1]
                elif key == "WIDTH" and name not in self.width and len(words) == 3:
                    self.width[name] = self.dbu(words[1])
            elif block == "VIA":
                if key == "LAYER":
                    layer = words[1]
                elif key == "RECT":
                    self.vias[name].append((layer, tuple(self.dbu(v) for v in words[1:5])))
            elif block == "MACRO":
                if key == "SIZE":
                    macro["size"] = (self.dbu(words[1]), self.dbu(words[3]))
                elif key == "PIN":
                    pin = macro["pins"].setdefault(words[1], [])
                elif key == "END" and pin is not None and not in_port:
                    pin = None
                elif key == "PORT" and pin is not None:
                    in_port = True
                elif key == "END" and in_port:
                    in_port = False
                elif key == "LAYER" and in_port:
                    layer = words[1]
                elif key == "RECT" and in_port:
                    pin.append((layer, tuple(self.dbu(v) for v in words[1:5])))

    def pin_shapes(self, master, pin, x, y, orient):
        """A cell pin's shapes placed at (x, y) with a DEF orientation."""
        if master not in self.macros or pin not in self.macros[master]["pins"]:
            raise SystemExit(f"FAIL  no pin {pin} of {master} in the LEFs")
        width, height = self.macros[master]["size"]
        placed = []
        for layer, (x0, y0, x1, y1) in self.macros[master]["pins"][pin]:
            corners = [place(px, py, width, height, orient) for px, py in ((x0, y0), (x1, y1))]
            xs = sorted(c[0] + x for c in corners)
            ys = sorted(c[1] + y for c in corners)
            placed.append((layer, (xs[0], ys[0], xs[1], ys[1])))
        return placed


def place(x, y, width, height, orient):
    """A point of a cell turned by a DEF orientation, kept in the cell's box."""
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


class Via:
    def __init__(self, shapes, lef):
        self.shapes = shapes
        self.metals = [layer for layer, _ in shapes if lef.layer_type.get(layer) == "ROUTING"]


def def_vias(design, lef):
    """Vias of the DEF's VIAS section that are given by their rectangles."""
    vias = {}
    for line in design.section("VIAS")[1:]:
        match = re.match(r"\s*- (\S+) (.*)", line)
        if not match:
            continue
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2))
        if rects:
            vias[match.group(1)] = Via([(layer, tuple(map(int, box))) for layer, *box in rects], lef)
    return vias


def wire_shapes(text, lef, vias):
    """Shapes of a net's routing, each (kind, via name, [(layer, rect)]) for a wire, patch or via."""
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    shapes = []
    position = 0
    layer = None
    point = None
    virtual = False
    while position < len(tokens):
        token = tokens[position]
        if token in (";", "+"):
            break
        if token == "NEW":
            layer, point = tokens[position + 1], None
            position += 2
        elif layer is None:
            layer = token
            position += 1
        elif token == "TAPER":
            position += 1
        elif token == "VIRTUAL":
            virtual = True
            position += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            position += 2
        elif token == "(":
            close = tokens.index(")", position)
            values = tokens[position + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) > 2 else None
            if point is not None and not virtual:
                rect = segment(point, (x, y, extension), lef.width[layer])
                shapes.append(("wire", None, [(layer, rect)]))
            point = (x, y, extension)
            virtual = False
            position = close + 1
        elif token == "RECT":
            dx0, dy0, dx1, dy1 = map(int, tokens[position + 2:position + 6])
            shapes.append(("patch", None, [(layer, (point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1))]))
            position += 7
        else:
            via = vias.get(token)
            if via is None:
                raise SystemExit(f"FAIL  unknown via {token}")
            shapes.append(("via", token, [(via_layer, (point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                                          for via_layer, (x0, y0, x1, y1) in via.shapes]))
            if layer in via.metals:
                layer = [metal for metal in via.metals if metal != layer][0]
            position += 1
    return shapes


def segment(start, end, width):
    """Rectangle of a wire between two points, each end extended by half its width unless given."""
    half = width // 2
    (x0, y0, begin), (x1, y1, finish) = start, end
    begin = half if begin is None else begin
    finish = half if finish is None else finish
    if y0 == y1:
        if x0 > x1:
            x0, x1, begin, finish = x1, x0, finish, begin
        return (x0 - begin, y0 - half, x1 + finish, y0 + half)
    if x0 == x1:
        if y0 > y1:
            y0, y1, begin, finish = y1, y0, finish, begin
        return (x0 - half, y0 - begin, x0 + half, y1 + finish)
    raise SystemExit(f"FAIL  diagonal wire from {start[:2]} to {end[:2]}")


def touch(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def pieces(pins, shapes, lef):
    """Number of parts into which a net's pins fall, joined by its shapes metal by metal."""
    nodes = list(pins) + [rects for _, _, rects in shapes]
    parent = list(range(len(nodes)))

    def find(node):
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    by_layer = {}
    for node, rects in enumerate(nodes):
        for layer, rect in rects:
            if lef.layer_type.get(layer) == "ROUTING":
                by_layer.setdefault(layer, []).append((rect, node))
    for entries in by_layer.values():
        entries.sort()
        for index, (rect, node) in enumerate(entries):
            for other, other_node in entries[index + 1:]:
                if other[0] > rect[2]:
                    break
                if touch(rect, other):
                    parent[find(node)] = find(other_node)
    return len({find(node) for node in range(len(pins))})


def differing_sections(ours, theirs):
    """Names of the sections ahead of NETS whose lines differ."""
    names = []
    section = "header"
    for index in range(max(len(ours), len(theirs))):
        line = ours[index] if index < len(ours) else ""
        if re.match(r"^[A-Z]+ ", line) and not line.startswith("END "):
            section = line.split()[0]
        if index >= len(theirs) or line != theirs[index]:
            if section not in names:
                names.append(section)
    return names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="release 1.1's routed DEF")
    parser.add_argument("--patched", required=True, help="the start with the spares wired and the patch nets unrouted")
    parser.add_argument("--routed", required=True, help="DEF of the session that routed the patch nets")
    parser.add_argument("--nets", required=True, help="patch nets, one a line")
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--lef", nargs="+", required=True, help="the kit's technology and cell LEFs")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.start, args.patched, args.routed, args.nets, args.drc, *args.lef):
        if not Path(path).is_file():
            print(f"FAIL  {path} is missing")
            return 1
    patch = [line.strip() for line in Path(args.nets).read_text().splitlines() if line.strip()]
    if not patch:
        print(f"FAIL  {args.nets} lists no net")
        return 1
    start = Def(args.start)
    patched = Def(args.patched)
    routed = Def(args.routed)
    lef = Lef(args.lef)
    vias = {name: Via(shapes, lef) for name, shapes in lef.vias.items()}
    vias.update(def_vias(patched, lef))
    faults = 0

    def report(problems, passed, failed):
        nonlocal faults
        if problems:
            faults += 1
            print(f"FAIL  {failed}: {', '.join(problems[:5])}{' ...' if len(problems) > 5 else ''}")
        else:
            print(f"PASS  {passed}")

    # Nets of the spliced DEF
    missing = [name for name in patch if name not in patched.nets or name not in routed.nets]
    report(missing, f"the {len(patch)} patch nets are in the patched and the routed DEF",
           f"{len(missing)} patch nets missing from the patched or the routed DEF")
    if missing:
        return 1
    spliced = {name: routed.nets[name] if name in patch else entry for name, entry in patched.nets.items()}

    # Every other net as in the start layout
    listed = set(patch)
    changed = [name for name, entry in spliced.items() if name not in listed and start.nets.get(name) != entry]
    changed += [name for name in start.nets if name not in listed and name not in spliced]
    report(changed, f"the {len(spliced) - len(patch)} other nets are as in the start layout, byte for byte",
           f"{len(changed)} nets outside the patch differ from the start layout")

    # Special nets, fill and all else outside NETS
    sections = differing_sections(patched.head, start.head) + differing_sections(patched.tail, start.tail)
    report(sections, "special nets, fill and every section outside NETS are as in the start layout",
           "sections outside NETS differ from the start layout")

    # Pins of the routed patch nets
    rewired = [name for name in patch if connections(routed.nets[name]) != connections(patched.nets[name])]
    report(rewired, "the routed patch nets have the patched DEF's pins",
           f"{len(rewired)} routed patch nets have other pins than in the patched DEF")

    # Layers, and connection of each pin
    members = {name: CONNECTION.findall(connections(patched.nets[name])) for name in patch}
    instances = {inst for pins in members.values() for inst, _ in pins if inst != "PIN"}
    placed = patched.placements(instances)
    ports = patched.port_shapes(listed)
    wrong_layer = []
    off_pin = []
    opens = []
    length = {}
    cuts = {}
    for name in patch:
        pins = []
        for inst, pin in members[name]:
            if inst == "PIN":
                pins.append(ports.get(pin, []))
            elif inst in placed:
                master, x, y, orient = placed[inst]
                pins.append(lef.pin_shapes(master, pin, x, y, orient))
            else:
                raise SystemExit(f"FAIL  {name}: no component {inst}")
        shapes = wire_shapes(routing(routed.nets[name]), lef, vias)
        used = {layer for _, _, rects in shapes for layer, _ in rects}
        before = {layer for _, _, rects in wire_shapes(routing(start.nets.get(name, "")), lef, vias)
                  for layer, _ in rects}
        wrong_layer += [f"{name} on {layer}" for layer in sorted(used - set(PATCH_METALS + PATCH_CUTS))]
        wrong_layer += [f"{name} had {layer} in the start layout" for layer in sorted(before - set(PATCH_METALS + PATCH_CUTS))]
        pin_m1 = [rect for shapes_of_pin in pins for layer, rect in shapes_of_pin if layer == "M1"]
        for kind, _, rects in shapes:
            for layer, rect in rects:
                if layer == "M1" and not any(touch(rect, pin_rect) for pin_rect in pin_m1):
                    off_pin.append(f"{name} at ({rect[0]} {rect[1]})")
                if kind == "wire":
                    length[layer] = length.get(layer, 0) + max(rect[2] - rect[0], rect[3] - rect[1])
                elif kind == "via" and lef.layer_type.get(layer) == "CUT":
                    cuts[layer] = cuts.get(layer, 0) + 1
        if len(pins) > 1 and pieces(pins, shapes, lef) > 1:
            opens.append(f"{name} ({pieces(pins, shapes, lef)} parts)")
    report(wrong_layer, f"the patch nets lie on {', '.join(PATCH_METALS)} and {', '.join(PATCH_CUTS)} alone",
           "patch nets off M1 to M4")
    report(off_pin, "the patch nets' M1 lies on their own pins", "patch nets' M1 away from their pins")
    report(opens, "every pin of each patch net is joined by its wiring", f"{len(opens)} patch nets open")

    # The router's violations
    text = Path(args.drc).read_text()
    entries = len(re.findall(r"^violation type", text, re.MULTILINE))
    if text.strip() and not entries:
        report([f"{args.drc} has no entry that reads as a violation"], "", "unparsed violation report")
    else:
        report([f"{entries} in {args.drc}"] if entries else [], "the router left no violation",
               "the router left violations")

    wire = ", ".join(f"{layer} {length[layer] / 1000:.1f} um" for layer in sorted(length))
    vias_used = ", ".join(f"{layer} {cuts[layer]}" for layer in sorted(cuts))
    print(f"eco_splice: {len(patch)} patch nets, wire on {wire or 'no layer'}; cuts on {vias_used or 'no layer'}")
    if faults:
        print(f"eco_splice: {faults} checks failed, {args.out} not written")
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(patched.head)
        handle.write(patched.nets_line)
        handle.writelines(spliced.values())
        handle.writelines(patched.tail)
    print(f"eco_splice: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
