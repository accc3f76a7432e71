#!/usr/bin/env python3
"""Hold a placed yecla_lce to its floorplan and scan targets."""

import argparse
import fnmatch
import math
import os
import re
import subprocess
import sys

EDGE_TOLERANCE = 1.0
KEEPOUT_SNAP = 0.3
LOWER_LAYERS = {"M1", "M2", "M3", "M4"}
DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}
PASS_THROUGH = ("BUF", "INV", "CKINV", "HB")


class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {detail}")
        if not ok:
            self.failed += 1


def settings(path):
    """Variables of the Tcl settings file, read by tclsh itself."""
    script = (f'source {{{path}}}\n'
              'foreach name [lsort [info vars]] {\n'
              '  if {[array exists $name] || [string match tcl_* $name] || $name in {argc argv argv0 env auto_path errorCode errorInfo}} continue\n'
              '  puts "$name\\t[string map {\\n { }} [set $name]]"\n'
              '}\n')
    out = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True).stdout
    values = {}
    for line in out.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def tcl_list(text):
    """A flat Tcl list of words and braced groups."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth:
                word += char
            else:
                words.append(word)
                word = ""
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if word:
        words.append(word)
    return words


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def layer_pitch(path, name):
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif layer == name and len(words) >= 2 and words[0] == "PITCH":
                return float(words[1])
    raise ValueError(f"{path} gives no pitch for {name}")


def layer_rules(path, name):
    """Pitch, width and the spacing to wide metal of a routing layer."""
    with open(path) as lef:
        text = lef.read()
    body = re.search(rf"^LAYER {name}\s*$(.*?)^END {name}\s*$", text, re.S | re.M)
    if not body:
        raise ValueError(f"{path} has no layer {name}")
    pitch = re.search(r"^\s*PITCH ([\d.]+)", body.group(1), re.M)
    width = re.search(r"^\s*WIDTH ([\d.]+)", body.group(1), re.M)
    table = re.search(r"SPACINGTABLE\s+PARALLELRUNLENGTH [\d.]+(.*?);", body.group(1), re.S)
    if not (pitch and width and table):
        raise ValueError(f"{path} gives no pitch, width or spacing table for {name}")
    spacings = [float(value) for value in re.findall(r"WIDTH [\d.]+ ([\d.]+)", table.group(1))]
    return float(pitch.group(1)), float(width.group(1)), max(spacings)


def netlist_masters(path):
    """Master of each instance in a flat structural Verilog netlist."""
    masters = []
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    pattern = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) not in keywords:
                masters.append(match.group(1))
    return masters


def plain(name):
    return name.replace("\\", "")


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.pin_widths = {}
        self.nets = {}
        self.rows = []
        self.blockages = []
        self.vias = {}
        self.wires = []
        self.tracks = {}
        self.units = 1000.0
        self.die = None
        self.read(path)

    def via_layers(self, name):
        """Layers of a via of the DEF, or of a technology via named VIAab."""
        if name in self.vias:
            return self.vias[name]
        match = re.fullmatch(r"VIA(\d)(\d)", name)
        return {f"M{match.group(1)}", f"M{match.group(2)}"} if match else None

    def read(self, path):
        with open(path) as source:
            text = source.read()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        for row in re.finditer(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units, y / self.units))
        for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", text, re.M):
            axis, start, count, step, layer = track.groups()
            self.tracks[(layer, axis)] = (int(start) / self.units, int(count), int(step) / self.units)
        self.read_vias(self.section(text, "VIAS"))
        self.read_components(self.section(text, "COMPONENTS"))
        self.read_pins(self.section(text, "PINS"))
        self.read_blockages(self.section(text, "BLOCKAGES"))
        self.read_nets(self.section(text, "NETS"), special=False)
        self.read_nets(self.section(text, "SPECIALNETS"), special=True)

    @staticmethod
    def section(text, name):
        match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def statements(section):
        return [statement.strip() for statement in section.split(";\n") if statement.strip().startswith("-")]

    def read_vias(self, section):
        for statement in self.statements(section):
            name = statement.split()[1]
            layers = set(re.findall(r"\+\s*RECT\s+(\S+)", statement))
            stack = re.search(r"\+\s*LAYERS\s+(\S+)\s+\S+\s+(\S+)", statement)
            if stack:
                layers.update(stack.groups())
            self.vias[name] = layers

    def read_components(self, section):
        for statement in self.statements(section):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location)

    def read_pins(self, section):
        for statement in self.statements(section):
            name = statement.split()[1]
            net = re.search(r"\+\s*NET\s+(\S+)", statement).group(1)
            place = re.search(r"\+\s*(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None
            self.pins[name] = (net, location)
            shape = re.search(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if shape:
                x0, y0, x1, y1 = (int(value) / self.units for value in shape.groups())
                self.pin_widths[name] = min(x1 - x0, y1 - y0)

    def read_blockages(self, section):
        for statement in self.statements(section):
            kind = "placement" if statement.split()[1] == "PLACEMENT" else statement.split()[2]
            for rect in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement):
                self.blockages.append((kind, tuple(int(value) / self.units for value in rect.groups())))

    def read_nets(self, section, special):
        for statement in self.statements(section):
            head, _, rest = statement.partition("+")
            words = head.split()
            name = words[1]
            if not special:
                self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head[len(words[0]) + len(name) + 2:])
            self.read_wiring(name, statement, special)

    def read_wiring(self, net, statement, special):
        for route in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|SHIELD\s+\S+)|\bNEW\b", statement)[1:]:
            words = route.replace("(", " ( ").replace(")", " ) ").split()
            if not words:
                continue
            layer = words[0]
            width = 0.0
            if len(words) > 1 and re.fullmatch(r"\d+", words[1]):
                width = int(words[1]) / self.units
            points, last = [], None
            index = 0
            while index < len(words):
                if words[index] == "RECT" and last is not None:
                    # A patch, given as offsets from the last point
                    dx0, dy0, dx1, dy1 = (int(words[index + offset]) / self.units for offset in (2, 3, 4, 5))
                    self.wires.append((net, layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)))
                    index += 7
                    continue
                if words[index] == "(":
                    x, y = words[index + 1], words[index + 2]
                    x = last[0] if x == "*" else int(x) / self.units
                    y = last[1] if y == "*" else int(y) / self.units
                    last = (x, y)
                    points.append(last)
                    index += 4 if words[index + 3] == ")" else 5
                    continue
                via = self.via_layers(words[index]) if last is not None else None
                for via_layer in via or ():
                    self.wires.append((net, via_layer, (last[0], last[1], last[0], last[1])))
                index += 1
            # Regular wires reach half their width past each end, special
            # wires end flush.
            for start, end in zip(points, points[1:]):
                along = 0.0 if special else width / 2
                horizontal = start[1] == end[1]
                grow_x = along if horizontal else width / 2
                grow_y = width / 2 if horizontal else along
                box = (min(start[0], end[0]) - grow_x, min(start[1], end[1]) - grow_y,
                       max(start[0], end[0]) + grow_x, max(start[1], end[1]) + grow_y)
                self.wires.append((net, layer, box))


def overlaps(a, b):
    # Boxes that only abut do not overlap, whatever the rounding of their sums.
    eps = 1e-6
    return a[0] < b[2] - eps and b[0] < a[2] - eps and a[1] < b[3] - eps and b[1] < a[3] - eps


def covers(outer, inner):
    return outer[0] <= inner[0] + 1e-6 and outer[1] <= inner[1] + 1e-6 and outer[2] >= inner[2] - 1e-6 and outer[3] >= inner[3] - 1e-6


def wanted_keepout(config, die):
    """The keep-out that the settings ask for, before it is snapped to the grid.
    Its centre is a fraction of the die from the south-west corner."""
    size = float(config["keepout_size"])
    fx, fy = (float(value) for value in tcl_list(config["keepout_centre"]))
    x = die[0] + fx * (die[2] - die[0])
    y = die[1] + fy * (die[3] - die[1])
    return (x - size / 2, y - size / 2, x + size / 2, y + size / 2)


def check_utilization(report, config, design, synth, sizes, core):
    area = 0.0
    missing = set()
    for master in netlist_masters(synth):
        if master in sizes:
            area += sizes[master][0] * sizes[master][1]
        else:
            missing.add(master)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    target = float(config["core_utilization"])
    utilization = 100.0 * area / core_area
    tolerance = float(config["core_utilization_tolerance"])
    ok = not missing and abs(utilization - target) <= tolerance
    detail = f"{utilization:.1f}% of the core by the synthesized netlist, target {target:g}%"
    if missing:
        detail += f"; masters without a size: {sorted(missing)[:5]}"
    report.item("utilization", ok, detail)

    width, height = core[2] - core[0], core[3] - core[1]
    aspect = float(config["core_aspect"])
    report.item("aspect", abs(width / height - aspect) < 0.01,
                f"core {width:.2f} x {height:.2f} um, {width / height:.3f}:1 against {aspect:g}:1")

    placed = sum(sizes[master][0] * sizes[master][1] for master, _ in design.components.values() if master in sizes)
    print(f"info  placed utilization {100.0 * placed / core_area:.1f}% (cells, taps, buffers and SRAMs)")


def check_keepout(report, config, design, core, sizes):
    # The floorplan snaps the keep-out outwards to sites and rows, so its
    # placement blockage may be up to a row larger than asked for.
    wanted = wanted_keepout(config, design.die)
    found = [rect for kind, rect in design.blockages if kind == "placement" and covers(rect, wanted)
             and all(abs(a - b) <= KEEPOUT_SNAP for a, b in zip(rect, wanted))]
    text = f"({wanted[0]:.2f} {wanted[1]:.2f}) ({wanted[2]:.2f} {wanted[3]:.2f})"
    report.item("keep-out placement blockage", bool(found),
                f"a hard placement blockage covers {text}" if found else f"no placement blockage fits {text}")
    if not found:
        return
    box = found[0]
    text = f"({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f})"
    inside = []
    for name, (master, location) in design.components.items():
        if location is None or master not in sizes:
            continue
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        if overlaps(box, (location[0], location[1], location[0] + width, location[1] + height)):
            inside.append(plain(name))
    report.item("keep-out cells", not inside, f"{len(inside)} cells in {text}" + (f", such as {inside[:3]}" if inside else ""))

    rows = [row for row in design.rows if box[0] < row[2] and row[0] < box[2] and box[1] <= row[1] < box[3]]
    report.item("keep-out rows", not rows, f"{len(rows)} rows cross it")

    layers = sorted({kind for kind, rect in design.blockages if kind in LOWER_LAYERS and covers(rect, box)})
    report.item("keep-out routing blockage", set(layers) == LOWER_LAYERS, f"routing blockages on {layers or 'no layer'} of M1 to M4")

    wires = sorted({(plain(net), layer) for net, layer, rect in design.wires if layer in LOWER_LAYERS and overlaps(rect, box)})
    report.item("keep-out wiring", not wires, f"{len(wires)} nets with M1 to M4 metal in it" + (f", such as {wires[:3]}" if wires else ""))


def side_of(location, die):
    x, y = location
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x), "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


def along_edge(location, edge):
    return location[0] if edge in ("north", "south") else location[1]


def pin_groups(config, ports):
    """The groups of the settings as (name, edge, ports in order, pairs that
    must stand side by side). Buses in braces alternate bit by bit."""
    buses = {}
    for port in ports:
        match = re.fullmatch(r"(.*)\[(\d+)\]", port)
        bus, bit = (match.group(1), int(match.group(2))) if match else (port, 0)
        buses.setdefault(bus, []).append((bit, port))
    words = tcl_list(config["pin_groups"])
    if len(words) % 3:
        raise ValueError("pin_groups is not a list of name, edge and ports")
    groups = []
    for name, edge, members in zip(words[0::3], words[1::3], words[2::3]):
        order, pairs = [], []
        for member in tcl_list(members):
            bits = [[port for _, port in sorted(buses.get(bus, []))] for bus in member.split()]
            if not bits[0] or len({len(each) for each in bits}) != 1:
                raise ValueError(f"group {name}: {member} names no port or buses of unequal width")
            for row in zip(*bits):
                order += row
                pairs += zip(row, row[1:])
        groups.append((name, edge, order, pairs))
    return groups


def check_pins(report, config, design, srams):
    ports = {plain(name): location for name, (net, location) in design.pins.items() if net not in ("VDD", "VSS")}
    try:
        groups = pin_groups(config, ports)
    except ValueError as error:
        report.item("pin groups", False, str(error))
        return
    edge_of = {port: edge for _, edge, order, _ in groups for port in order}
    wrong = [f"{port} on {side_of(location, design.die)}" for port, location in ports.items()
             if location and port in edge_of and side_of(location, design.die) != edge_of[port]]
    unplaced = [port for port, location in ports.items() if location is None]
    unknown = [port for port in ports if port not in edge_of]
    report.item("pin sides", not wrong and not unplaced and not unknown,
                f"{len(design.pins)} pins; {len(wrong)} on the wrong edge, {len(unplaced)} unplaced, {len(unknown)} without an edge"
                + (f": {(wrong + unplaced + unknown)[:4]}" if wrong or unplaced or unknown else ""))

    pairs = tcl_list(config["window_srams"])
    west = [box for pattern, box in srams.items() if pattern in pairs[0:4:2]]
    east = [box for pattern, box in srams.items() if pattern in pairs[4:8:2]]
    if len(west) == 2 and len(east) == 2:
        left, right = max(box[2] for box in west), min(box[0] for box in east)
        outside = [port for port, edge in edge_of.items()
                   if edge == "north" and ports[port] and not left <= ports[port][0] <= right]
        report.item("stream pins between the window pairs", not outside,
                    f"x from {left:.2f} to {right:.2f} um" + (f"; outside: {outside[:4]}" if outside else ""))
    else:
        report.item("stream pins between the window pairs", False, "window SRAMs not found")

    # Every group must be one run of its edge's pins, in the order of the
    # settings from the low end of the edge.
    for name, edge, order, pairs in groups:
        row = [port for _, port in sorted((along_edge(location, edge), port) for port, location in ports.items()
                                          if location and side_of(location, design.die) == edge)]
        faults = []
        missing = [port for port in order if port not in row]
        if missing:
            faults.append(f"{len(missing)} not on the {edge} edge, such as {missing[0]}")
        else:
            members = set(order)
            first, last = min(row.index(port) for port in order), max(row.index(port) for port in order)
            strangers = [port for port in row[first:last + 1] if port not in members]
            if strangers:
                faults.append(f"{', '.join(strangers[:3])} between its pins")
            found = [port for port in row if port in members]
            wrong_place = [(seen, port) for seen, port in zip(found, order) if seen != port]
            if wrong_place:
                faults.append(f"{wrong_place[0][0]} where {wrong_place[0][1]} belongs ({len(wrong_place)} out of order)")
            apart = [f"{one} not beside {other}" for one, other in pairs if abs(row.index(one) - row.index(other)) != 1]
            faults += apart[:2]
        spots = [along_edge(ports[port], edge) for port in order if ports[port]]
        span = f", {min(spots):.2f} to {max(spots):.2f} um" if spots else ""
        report.item(f"pin group {name}", not faults, f"{len(order)} pins on the {edge} edge{span}"
                    + (f"; {'; '.join(faults)}" if faults else ", contiguous and in order"))


def check_pin_clearance(report, config, design):
    """No pin under an obstruction of the listed layers that reaches the die's
    edge, or within the margin beside it."""
    layers = set(tcl_list(config["pin_clear_layers"]))
    margin = float(config["pin_clear_margin"])
    die = design.die
    closed = []
    for kind, rect in design.blockages:
        if kind not in layers:
            continue
        reaches = {"north": rect[3] >= die[3] - 1e-6, "south": rect[1] <= die[1] + 1e-6,
                   "east": rect[2] >= die[2] - 1e-6, "west": rect[0] <= die[0] + 1e-6}
        for edge in (edge for edge, touches in reaches.items() if touches):
            low, high = (rect[0], rect[2]) if edge in ("north", "south") else (rect[1], rect[3])
            closed.append((edge, kind, low - margin, high + margin))
    inside = []
    for name, (net, location) in design.pins.items():
        if net in ("VDD", "VSS") or location is None:
            continue
        half = design.pin_widths.get(name, 0.0) / 2
        edge = side_of(location, die)
        spot = along_edge(location, edge)
        inside += [f"{plain(name)} at {spot:.3f} um near {kind} {low + margin:.2f} to {high - margin:.2f}"
                   for side, kind, low, high in closed if side == edge and spot + half > low and spot - half < high]
    count = f"1 obstruction on {' or '.join(sorted(layers))} reaches" if len(closed) == 1 else \
        f"{len(closed)} obstructions on {' or '.join(sorted(layers))} reach"
    report.item("pins clear of edge obstructions", not inside, f"{count} an edge, margin {margin:g} um"
                + (f"; {len(inside)} pins inside, such as {inside[0]}" if inside else ""))


def check_macros(report, config, design, core, sizes, pitch):
    srams = {}
    orders = tcl_list(config["window_srams"]) + tcl_list(config["line_srams"])
    for pattern, orientation in zip(orders[0::2], orders[1::2]):
        found = [(name, location, master) for name, (master, location) in design.components.items()
                 if master in sizes and fnmatch.fnmatchcase(plain(name), pattern) and sizes[master][1] > 5]
        if len(found) != 1 or found[0][1] is None:
            report.item(f"SRAM {pattern}", False, f"{len(found)} placed instances match")
            continue
        name, location, master = found[0]
        width, height = sizes[master]
        box = (location[0], location[1], location[0] + width, location[1] + height)
        srams[pattern] = box
        actual = DEF_ORIENT.get(location[2], location[2])
        report.item(f"SRAM {plain(name)} orientation", actual == orientation, f"{actual}, wanted {orientation}")

    # The SRAMs' pins are on M4, whose tracks set the grid in y.
    halo = float(config["macro_halo"])
    site, track = 0.054, pitch
    boxes = list(srams.items())
    legal = []
    for index, (pattern, box) in enumerate(boxes):
        if not covers(core, box):
            legal.append(f"{pattern} leaves the core")
        if abs((box[0] - core[0]) / site - round((box[0] - core[0]) / site)) > 1e-3 or \
           abs(box[1] / track - round(box[1] / track)) > 1e-3:
            legal.append(f"{pattern} off the site grid in x or the M4 tracks in y")
        for other, other_box in boxes[index + 1:]:
            grown = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
            if overlaps(grown, other_box):
                legal.append(f"{pattern} and {other} within the halo")
    report.item("SRAMs legal", not legal and len(srams) == 6, "in the core, on the grid, apart by the halo" if not legal else "; ".join(legal))

    windows = tcl_list(config["window_srams"])[0::2]
    north = [pattern for pattern in windows if pattern in srams and srams[pattern][3] >= core[3] - EDGE_TOLERANCE]
    report.item("window SRAMs on the north edge", len(north) == 4,
                f"{len(north)} of 4 within {EDGE_TOLERANCE} um of the core's top")

    if len(north) == 4:
        even_west, odd_west, even_east, odd_east = (srams[pattern] for pattern in windows)
        channel = float(config["window_channel"])
        channels = [odd_west[0] - even_west[2], odd_east[0] - even_east[2]]
        ordered = even_west[2] <= odd_west[0] and odd_west[2] <= even_east[0] and even_east[2] <= odd_east[0]
        report.item("window pairs", ordered and all(abs(gap - channel) < 0.2 for gap in channels),
                    f"forward pair west of backward pair: {ordered}; channels {channels[0]:.2f} and {channels[1]:.2f} um, wanted {channel:g}")

    lines = tcl_list(config["line_srams"])[0::2]
    if all(pattern in srams for pattern in lines):
        west, east = (srams[pattern] for pattern in lines)
        corner = west[0] <= core[0] + EDGE_TOLERANCE and west[1] <= core[1] + EDGE_TOLERANCE and \
            east[1] <= core[1] + EDGE_TOLERANCE and east[2] <= core[0] + (core[2] - core[0]) / 3
        facing = abs(east[0] - west[2] - float(config["line_channel"])) < 0.2
        report.item("line SRAMs in the south-west corner", corner and facing,
                    f"({west[0]:.2f} {west[1]:.2f}) and ({east[0]:.2f} {east[1]:.2f}), channel {east[0] - west[2]:.2f} um")
    else:
        report.item("line SRAMs in the south-west corner", False, "line SRAMs not found")
    return srams


def check_chains(report, config, design):
    loads = {}
    for net, pins in design.nets.items():
        for instance, pin in pins:
            loads.setdefault(net, []).append((instance, pin))
    net_of = {(instance, pin): net for net, pins in design.nets.items() for instance, pin in pins}
    pin_net = {name: net for name, (net, _) in design.pins.items()}
    master_of = {name: master for name, (master, _) in design.components.items()}

    def next_element(net, seen):
        """The scan input on this net, through buffers and inverters."""
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in loads.get(current, []):
                master = master_of.get(instance, "")
                if instance == "PIN":
                    if pin.startswith("scan_out"):
                        return ("PIN", pin)
                elif master.startswith("SDFH") and pin == "SI":
                    return (instance, "QN")
                elif master.startswith("DLL") and pin == "D":
                    return (instance, "Q")
                elif (master.startswith(PASS_THROUGH) or plain(instance).startswith("scan_out_gate_")) and pin == "A":
                    out = net_of.get((instance, "Y"))
                    if out:
                        stack.append(out)
        return None

    count = int(config["scan_chains"])
    exempt = tcl_list(config["scan_exempt"])
    flops = {name for name, master in master_of.items() if master.startswith("SDFH")}
    chained, lengths, faults = set(), [], []
    for chain in range(count):
        net = pin_net.get(f"scan_in[{chain}]")
        if net is None:
            faults.append(f"scan_in[{chain}] has no net")
            continue
        length, seen, ends = 0, set(), False
        while True:
            found = next_element(net, seen)
            if found is None:
                break
            instance, output = found
            if instance == "PIN":
                ends = found[1] == f"scan_out[{chain}]"
                break
            if any(fnmatch.fnmatchcase(plain(instance), pattern) for pattern in exempt):
                faults.append(f"chain {chain} holds {plain(instance)}")
            if master_of[instance].startswith("SDFH"):
                length += 1
                chained.add(instance)
            net = net_of.get((instance, output))
            if net is None:
                break
        if not ends:
            faults.append(f"chain {chain} does not reach scan_out[{chain}]")
        lengths.append(length)
    report.item("scan chains", not faults and len(lengths) == count,
                f"{len(lengths)} chains traced from scan_in to scan_out" + (f"; {faults[:3]}" if faults else ""))
    if lengths:
        report.item("scan balance", max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)} flops")
    unchained = flops - chained
    report.item("scan coverage", not unchained, f"{len(chained)} of {len(flops)} scan flops in a chain")


def check_corridor(report, config, design, tech, routed):
    """The sensor corridor: a strip on each of its layers from the die's south
    edge across the keep-out, and a landing inside the keep-out, each between
    straps and wide enough for the signals with the wide-metal spacing to
    the abstract's obstruction on both sides."""
    keepouts = [rect for kind, rect in design.blockages if kind == "placement"]
    if len(keepouts) != 1:
        report.item("corridor", False, f"{len(keepouts)} placement blockages, wanted the keep-out alone")
        return
    keepout = keepouts[0]
    centre = (keepout[0] + keepout[2]) / 2
    pitches = int(config["corridor_pitches"])
    signals = int(config["corridor_signals"])
    straps = {}
    for net, layer, rect in design.wires:
        if net in ("VDD", "VSS") and rect[0] < rect[2] and rect[1] < rect[3]:
            straps.setdefault(layer, []).append(rect)

    openings = []
    for layer in tcl_list(config["corridor_layers"]):
        pitch, width, spacing = layer_rules(tech, layer)
        strips = [rect for kind, rect in design.blockages if kind == layer and rect != keepout
                  and rect[1] <= design.die[1] + 1e-6 and rect[3] >= keepout[3] - 1e-6]
        if len(strips) != 1:
            report.item(f"corridor {layer}", False, f"{len(strips)} routing blockages from the south edge across the keep-out")
            continue
        strip = strips[0]
        openings.append((layer, strip))
        start, count, step = design.tracks.get((layer, "X"), (0.0, 0, 0.0))
        usable = [start + index * step for index in range(count)
                  if strip[0] + spacing + width / 2 - 1e-6 <= start + index * step <= strip[2] - spacing - width / 2 + 1e-6]
        crossing = [rect for rect in straps.get(layer, []) if overlaps(rect, strip)]
        beside = [rect for rect in straps.get(layer, []) if rect[1] < keepout[3] and rect[3] > keepout[1]]
        west = [rect for rect in beside if rect[2] <= strip[0] + 1e-6]
        east = [rect for rect in beside if rect[0] >= strip[2] - 1e-6]
        wanted = pitches * pitch
        ok = (abs(strip[2] - strip[0] - wanted) < 1e-3 and abs((strip[0] + strip[2]) / 2 - centre) <= pitch / 2 + 1e-6
              and len(usable) >= signals and not crossing and west and east)
        report.item(f"corridor {layer}", ok,
                    f"x {strip[0]:.3f} to {strip[2]:.3f}, y {strip[1]:.2f} to {strip[3]:.2f} um; {strip[2] - strip[0]:.3f} um "
                    f"wide (wanted {wanted:.3f}), centre {(strip[0] + strip[2]) / 2 - centre:+.3f} um off the keep-out's; "
                    f"{len(usable)} usable tracks at {spacing:g} um from each side (wanted {signals}); "
                    f"{len(crossing)} straps inside, {'straps' if west and east else 'no strap'} on both sides")

    layer = config["corridor_landing_layer"]
    landings = [rect for kind, rect in design.blockages if kind == layer and rect != keepout and covers(keepout, rect)]
    if len(landings) != 1:
        report.item(f"corridor landing {layer}", False, f"{len(landings)} routing blockages inside the keep-out")
    else:
        landing = landings[0]
        openings.append((layer, landing))
        spans = all(landing[0] <= strip[0] + 1e-6 and strip[2] <= landing[2] + 1e-6 for _, strip in openings[:-1])
        rows = [rect for rect in straps.get(layer, []) if rect[0] <= landing[0] and rect[2] >= landing[2]]
        below = any(abs(rect[3] - landing[1]) < 1e-3 and rect[1] >= keepout[1] - 1e-6 for rect in rows)
        above = any(abs(rect[1] - landing[3]) < 1e-3 and rect[3] <= keepout[3] + 1e-6 for rect in rows)
        crossing = [rect for rect in rows if overlaps(rect, landing)]
        report.item(f"corridor landing {layer}", spans and below and above and not crossing,
                    f"x {landing[0]:.3f} to {landing[2]:.3f}, y {landing[1]:.3f} to {landing[3]:.3f} um; "
                    f"{'spans' if spans else 'does not span'} the strips; strap {'below' if below else 'missing below'} "
                    f"and {'above' if above else 'missing above'} inside the keep-out; {len(crossing)} straps inside")

    if routed is None:
        print("info  corridor wiring: not checked, this DEF is placed only (check-floorplan-routed reads the routed one)")
        return
    found = []
    for layer, opening in openings:
        _, width, _ = layer_rules(tech, layer)
        for net, wire_layer, rect in routed.wires:
            if wire_layer != layer:
                continue
            # Regular wires and vias are read as centre lines and points.
            half = width / 2 if rect[0] == rect[2] or rect[1] == rect[3] else 0.0
            grown = (rect[0] - half, rect[1] - half, rect[2] + half, rect[3] + half)
            if overlaps(grown, opening):
                found.append(f"{plain(net)} on {layer} at ({rect[0]:.3f} {rect[1]:.3f})")
    report.item("corridor wiring", not found and bool(openings),
                f"no wire of the block in the {len(openings)} openings of the routed DEF" if not found
                else f"{len(found)} wires in the corridor, such as {found[:3]}")


def check_layers(report, config, design):
    order = [f"M{index}" for index in range(1, 10)]
    signal = tcl_list(config["signal_layers"])
    clock = tcl_list(config["clock_layers"])
    supply = tcl_list(config["supply_pin_layers"])
    in_range = all(layer in order[:7] for layer in signal + clock)
    report.item("routing layers", in_range and signal[-1] == "M7" and set(supply) == {"M8", "M9"},
                f"signals {signal[0]} to {signal[-1]}, clocks {clock[0]} to {clock[-1]}, supply pins on {supply}")
    high = sorted({layer for net, layer, _ in design.wires if net in design.nets and layer in ("M8", "M9")})
    report.item("signal wiring below M8", not high, f"signal wires on {high}" if high else "no signal wire on M8 or M9")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--build", default="build/yecla_lce", help="stage folder of the layout")
    parser.add_argument("--settings", default="flow/yecla_lce.cfg.tcl", help="layout settings")
    parser.add_argument("--def", dest="def_file", help="placed DEF (default: 3_place.def in the stage folder)")
    parser.add_argument("--netlist", help="synthesized netlist (default: 1_synth.v in the stage folder)")
    parser.add_argument("--routed", help="routed DEF, whose wires must keep off the corridor")
    arguments = parser.parse_args()

    platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    lefs = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
    lefs.append(os.path.join(platform, "lef", "fakeram_256x64.lef"))
    tech = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    report = Report()
    try:
        config = settings(arguments.settings)
        sizes = lef_sizes(lefs)
        design = Def(arguments.def_file or os.path.join(arguments.build, "3_place.def"))
        routed = Def(arguments.routed) if arguments.routed else None
    except (OSError, subprocess.CalledProcessError, AttributeError, ValueError) as error:
        report.item("inputs", False, str(error))
        return 1

    margin = float(config["core_margin"])
    core = (design.die[0] + margin, design.die[1] + margin, design.die[2] - margin, design.die[3] - margin)
    check_utilization(report, config, design, arguments.netlist or os.path.join(arguments.build, "1_synth.v"), sizes, core)
    check_keepout(report, config, design, core, sizes)
    srams = check_macros(report, config, design, core, sizes, layer_pitch(tech, "M4"))
    check_pins(report, config, design, srams)
    check_pin_clearance(report, config, design)
    check_chains(report, config, design)
    check_corridor(report, config, design, tech, routed)
    check_layers(report, config, design)
    print(f"{'FAIL' if report.failed else 'PASS'}  floorplan check: {report.failed} items failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
