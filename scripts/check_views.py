#!/usr/bin/env python3
"""Check the hand-off views as the chip will read them."""

import argparse
import fnmatch
import re
import sys

# A pin shape counts as on an edge within this distance of it, in um.
EDGE_TOLERANCE = 0.001
# The specification gives the keep-out rounded to 0.01 um.
KEEPOUT_TOLERANCE = 0.01
# Grid on which the obstructions are sampled, in um
SAMPLE_STEP = 0.5
# The fast view's clock-to-output must be at most this share of the slow one's.
FAST_RATIO = 0.85


class Unreadable(Exception):
    pass


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")


# Documents

def rst_tables(text):
    """Simple tables of a reStructuredText file, as lists of rows of cells."""
    lines = text.splitlines()
    tables, index = [], 0
    while index < len(lines):
        if not re.fullmatch(r"=+( +=+)+ *", lines[index]):
            index += 1
            continue
        spans = [match.span() for match in re.finditer(r"=+", lines[index])]
        rows, borders, index = [], 1, index + 1
        while index < len(lines) and borders < 3:
            line = lines[index]
            if re.fullmatch(r"=+( +=+)+ *", line):
                borders += 1
            elif line.strip():
                cells = [line[start:end if number < len(spans) - 1 else None].strip()
                         for number, (start, end) in enumerate(spans)]
                if cells[0]:
                    rows.append(cells)
                elif rows:
                    rows[-1] = [f"{old} {new}".strip() for old, new in zip(rows[-1], cells)]
            index += 1
        tables.append(rows)
    return tables


def table_with(text, header, source):
    for rows in rst_tables(text):
        if rows and [cell.lower() for cell in rows[0][:len(header)]] == header:
            return rows[1:]
    raise Unreadable(f"no table headed {' '.join(header)} in {source}")


def port_edges(interface):
    """{port pattern: edge} from the interface's port table."""
    rows = table_with(read(interface), ["port", "dir", "width", "clock", "edge"], interface)
    return [(row[0], row[4]) for row in rows]


def pin_layers(specification):
    """({edge: layer}, supply pin names, supply layers, keep-out box, keep-out layers)"""
    text = read(specification)
    edges, supply_names, supply_layers, strap_layers = {}, [], [], []
    for pins, layers in table_with(text, ["pins", "layer"], specification):
        match = re.fullmatch(r"(north|east|south|west) edge", pins)
        if match:
            edges[match.group(1)] = layers
        elif pins.endswith(" in the keep-out"):
            strap_layers = [layer.strip() for layer in layers.split(",")]
        else:
            supply_names = [name.strip() for name in pins.split(",")]
            supply_layers = [layer.strip() for layer in layers.split(",")]
    if len(edges) != 4 or not supply_names or not strap_layers:
        raise Unreadable(f"the pin table of {specification} lacks an edge, the supply pins or their keep-out layers")
    box = re.search(r"x = ([\d.]+) to ([\d.]+) um\s+and\s+y = ([\d.]+) to ([\d.]+) um", text)
    layers = re.search(r"routing blockages on (M\d+) to (M\d+)", text)
    if not box or not layers:
        raise Unreadable(f"no keep-out coordinates or blocked layers in {specification}")
    x0, x1, y0, y1 = (float(value) for value in box.groups())
    low, high = (int(layer[1:]) for layer in layers.groups())
    return (edges, supply_names, supply_layers, strap_layers, (x0, y0, x1, y1),
            [f"M{n}" for n in range(low, high + 1)])


def corridor_openings(specification):
    """[(opening, layer, rect)] from the specification's corridor table."""
    openings = []
    for row in table_with(read(specification), ["opening", "layer", "x (um)", "y (um)"], specification):
        spans = [re.fullmatch(r"([\d.]+) to ([\d.]+)", cell) for cell in row[2:4]]
        if not all(spans):
            raise Unreadable(f"unreadable corridor row in {specification}: {' '.join(row)}")
        (x0, x1), (y0, y1) = ((float(value) for value in span.groups()) for span in spans)
        openings.append((row[0], row[1], (x0, y0, x1, y1)))
    if not openings:
        raise Unreadable(f"the corridor table of {specification} is empty")
    return openings


# Layout

def supply_straps(path, layers):
    """The layout's keep-out, and {(net, layer): [rect]} of the VDD and VSS
    stripes of a DEF on the given layers, cut to it."""
    text = read(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    blockages = re.findall(r"- PLACEMENT\s+RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not section or len(blockages) != 1:
        raise Unreadable(f"{path} has no UNITS, no SPECIALNETS or not one placement blockage")
    scale = float(units.group(1))
    box = tuple(int(value) / scale for value in blockages[0])
    straps = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-" or words[1] not in ("VDD", "VSS"):
            continue
        for index, word in enumerate(words):
            # A via on a stripe is given as one point and its name.
            if word not in ("ROUTED", "NEW") or words[index + 1] not in layers or words[index + 5] != "STRIPE" \
               or words[index + 10] != "(":
                continue
            half = float(words[index + 2]) / scale / 2
            x0, y0 = float(words[index + 7]) / scale, float(words[index + 8]) / scale
            x1 = x0 if words[index + 11] == "*" else float(words[index + 11]) / scale
            y1 = y0 if words[index + 12] == "*" else float(words[index + 12]) / scale
            if y0 == y1:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            cut = (max(rect[0], box[0]), max(rect[1], box[1]), min(rect[2], box[2]), min(rect[3], box[3]))
            if cut[0] < cut[2] and cut[1] < cut[3]:
                straps.setdefault((words[1], words[index + 1]), []).append(cut)
    return box, straps


# Netlist

def netlist_ports(path, module):
    """({bit: direction}, set of bits read by something inside)"""
    text = re.sub(r"//.*", "", read(path))
    match = re.search(rf"^module\s+{re.escape(module)}\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Unreadable(f"no module {module} in {path}")
    body = match.group(1)
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body, re.M):
        direction, high, low, names = found.groups()
        for name in (name.strip() for name in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                    ports[f"{name}[{bit}]"] = direction
    if not ports:
        raise Unreadable(f"module {module} in {path} has no ports")
    uses = re.sub(r"^\s*(input|output|inout|wire)\b[^;]*;", "", body, flags=re.M)
    read_bits = set()
    for name, index in re.findall(r"\\?([A-Za-z_][\w$]*)\s*(\[\d+\])?", uses):
        read_bits.add(name + (index or ""))
    read_bits |= {bit for bit in ports if bit.split("[")[0] in read_bits}
    return ports, read_bits


# LEF

def lef_macro(path, module):
    text = read(path)
    macro = re.search(rf"^MACRO {re.escape(module)}\s*$(.*?)^END {re.escape(module)}\s*$", text, re.S | re.M)
    if not macro:
        raise Unreadable(f"no MACRO {module} in {path}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro.group(1), re.M)
    if not size:
        raise Unreadable(f"MACRO {module} in {path} has no SIZE")
    pins = {}
    for found in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", macro.group(1), re.S | re.M):
        name, body = found.groups()
        direction = re.search(r"DIRECTION (\w+)", body)
        use = re.search(r"USE (\w+)", body)
        pins[name] = {"direction": direction.group(1).lower() if direction else "",
                      "use": use.group(1).upper() if use else "SIGNAL", "shapes": shapes_of(body)}
    obstructions = re.search(r"^  OBS\s*$(.*?)^  END\s*$", macro.group(1), re.S | re.M)
    if not obstructions:
        raise Unreadable(f"MACRO {module} in {path} has no OBS")
    return (float(size.group(1)), float(size.group(2))), pins, shapes_of(obstructions.group(1))


def shapes_of(body):
    """[(layer, (x0, y0, x1, y1))]; a polygon counts as its bounding box."""
    shapes, layer = [], None
    for line in body.splitlines():
        match = re.match(r"\s*LAYER (\S+)", line)
        if match:
            layer = match.group(1)
            continue
        match = re.match(r"\s*(RECT|POLYGON)\s+(?:MASK \d+ )?([-\d.\s]+);", line)
        if match and layer:
            numbers = [float(value) for value in match.group(2).split()]
            xs, ys = numbers[0::2], numbers[1::2]
            shapes.append((layer, (min(xs), min(ys), max(xs), max(ys))))
    return shapes


def edge_of(rect, size):
    x0, y0, x1, y1 = rect
    width, height = size
    edges = []
    if abs(x0) <= EDGE_TOLERANCE:
        edges.append("west")
    if abs(x1 - width) <= EDGE_TOLERANCE:
        edges.append("east")
    if abs(y0) <= EDGE_TOLERANCE:
        edges.append("south")
    if abs(y1 - height) <= EDGE_TOLERANCE:
        edges.append("north")
    return edges[0] if len(edges) == 1 else None


def covered(rects, size):
    """Grid samples that the rectangles cover, as a bytearray by row."""
    columns = int(size[0] / SAMPLE_STEP)
    rows = int(size[1] / SAMPLE_STEP)
    grid = bytearray(columns * rows)
    for x0, y0, x1, y1 in rects:
        first_column = max(0, int((x0 - SAMPLE_STEP / 2) / SAMPLE_STEP + 1 - 1e-9))
        last_column = min(columns - 1, int((x1 - SAMPLE_STEP / 2) / SAMPLE_STEP))
        first_row = max(0, int((y0 - SAMPLE_STEP / 2) / SAMPLE_STEP + 1 - 1e-9))
        last_row = min(rows - 1, int((y1 - SAMPLE_STEP / 2) / SAMPLE_STEP))
        if first_column > last_column:
            continue
        for row in range(first_row, last_row + 1):
            start = row * columns
            grid[start + first_column:start + last_column + 1] = b"\x01" * (last_column - first_column + 1)
    return grid, columns, rows


# Liberty

def liberty_groups(path):
    """The Liberty file as nested groups: (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", read(path), flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[\d.]+(?:[eE][-+]?\d+)?|[(){};:,]', text)
    position = 0

    def group(kind, name):
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, name, attributes, children)
            word = token
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                attributes[word] = value
                position += 2
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
            elif position < len(tokens) and tokens[position] == "(":
                depth, arguments = 1, []
                position += 1
                while depth:
                    if tokens[position] == "(":
                        depth += 1
                    elif tokens[position] == ")":
                        depth -= 1
                    if depth:
                        arguments.append(tokens[position])
                    position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    children.append(group(word, " ".join(argument.strip('"') for argument in arguments if argument != ",")))
                else:
                    attributes[word] = arguments
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
            elif token == ";":
                continue
        return (kind, name, attributes, children)

    root = group("file", path)
    libraries = [child for child in root[3] if child[0] == "library"]
    if not libraries:
        raise Unreadable(f"no library group in {path}")
    cells = [child for child in libraries[0][3] if child[0] == "cell"]
    if not cells:
        raise Unreadable(f"no cell in {path}")
    return cells[0]


def liberty_pins(cell):
    """{pin or bus name: {"direction", "arcs": [(timing_type, related_pin, first value)]}}"""
    pins = {}

    def visit(node, inherited):
        kind, name, attributes, children = node
        if kind in ("pin", "bus"):
            entry = pins.setdefault(name, {"direction": attributes.get("direction", ""), "arcs": []})
            for child in children:
                if child[0] == "timing":
                    timing = child[2]
                    values = []
                    for table in child[3]:
                        if table[0] in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                            found = " ".join(token.strip('"') for token in table[2].get("values", []) if token != ",")
                            numbers = [float(value) for value in found.replace(",", " ").split()]
                            if numbers:
                                values.append(numbers[0])
                    entry["arcs"].append((timing.get("timing_type", "combinational"),
                                          timing.get("related_pin", ""), values))
            for child in children:
                if child[0] == "pin":
                    visit(child, entry)
        else:
            for child in children:
                visit(child, inherited)

    visit(cell, None)
    return pins


def arcs_for(pins, bit):
    arcs = list(pins.get(bit, {}).get("arcs", []))
    if "[" in bit:
        arcs += pins.get(bit.split("[")[0], {}).get("arcs", [])
    return arcs


# SDC

def budget_ports(path, ports):
    """{port bit: (kind, clock, {side: delay})} for the ports under set_input_delay or set_output_delay."""
    text = read(path)
    joined = re.sub(r"\\\n", " ", text)
    clocks = {match.group(1): match.group(1) for match in re.finditer(r"create_clock\s+-name\s+(\S+)", joined)}
    variables = {}
    for match in re.finditer(r"^\s*set\s+(\w+)\s+\[get_ports\s+\{(.*?)\}\]", joined, re.S | re.M):
        variables[match.group(1)] = match.group(2).split()
    for match in re.finditer(r"^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\S+?)\]", joined, re.M):
        variables[match.group(1)] = ("clock", match.group(2))
    budgets = {}
    for line in joined.splitlines():
        match = re.match(r"\s*set_(input|output)_delay\b(.*)", line)
        if not match:
            continue
        kind, rest = match.groups()
        clock = re.search(r"-clock\s+(?:\[get_clocks\s+\{?)?([\w]+)", rest)
        clock = clock.group(1) if clock else None
        for name in re.findall(r"\{\*\}\$(\w+)", rest):
            value = variables.get(name)
            if isinstance(value, tuple):
                clock = value[1]
        patterns = re.search(r"\[get_ports\s+\{(.*?)\}\]", rest) or re.search(r"\[get_ports\s+([^\]\s]+)\]", rest)
        if patterns:
            patterns = patterns.group(1).split()
        else:
            last = re.search(r"\$(\w+)\s*$", rest.strip())
            patterns = variables.get(last.group(1)) if last else None
        if not clock or clock not in clocks or not isinstance(patterns, list):
            raise Unreadable(f"cannot read the clock or ports of: {line.strip()}")
        sides = dict(re.findall(r"-(max|min)\s+(-?[\d.]+)", rest))
        if not sides:
            value = re.search(r"\s(-?[\d.]+)\s", rest)
            if not value:
                raise Unreadable(f"cannot read the delay of: {line.strip()}")
            sides = {"max": value.group(1), "min": value.group(1)}
        for pattern in patterns:
            regex = re.compile("".join(".*" if char == "*" else re.escape(char) for char in pattern) + r"\Z")
            matched = [bit for bit in ports if regex.match(bit)]
            if not matched:
                raise Unreadable(f"{pattern} in {path} matches no port of the netlist")
            for bit in matched:
                entry = budgets.setdefault(bit, (kind, clock, {}))
                entry[2].update({side: float(value) for side, value in sides.items()})
    if not budgets:
        raise Unreadable(f"no set_input_delay or set_output_delay in {path}")
    return budgets


# Checks

class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def listed(names, limit=4):
    names = sorted(names)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def check_lef(report, args, ports):
    size, pins, obstructions = lef_macro(args.lef, args.module)
    edges_of_ports = port_edges(args.interface)
    layer_of_edge, supply_names, supply_layers, strap_layers, keepout, keepout_layers = pin_layers(args.specification)
    openings = corridor_openings(args.specification)

    signal = {name: pin for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    missing, extra = set(ports) - set(signal), set(signal) - set(ports)
    report.item("LEF pins are the netlist's ports", not missing and not extra,
                f"{len(signal)} signal pins" + (f"; missing {listed(missing)}" if missing else "")
                + (f"; not in the netlist {listed(extra)}" if extra else ""))
    turned = [name for name in set(signal) & set(ports) if signal[name]["direction"] != ports[name]]
    report.item("LEF pin directions", not turned, "as the netlist" if not turned else f"differ for {listed(turned)}")

    wrong = []
    for name in sorted(set(signal) & set(ports)):
        base = name.split("[")[0]
        wanted = next((edge for pattern, edge in edges_of_ports if fnmatch.fnmatchcase(base, pattern)), None)
        if wanted is None:
            wrong.append(f"{name} (not in the interface's table)")
            continue
        shapes = signal[name]["shapes"]
        found = {(layer, edge_of(rect, size)) for layer, rect in shapes}
        if not shapes or found != {(layer_of_edge[wanted], wanted)}:
            seen = ", ".join(sorted(f"{layer} {edge or 'inside'}" for layer, edge in found)) or "no shape"
            wrong.append(f"{name} ({seen}, wants {layer_of_edge[wanted]} {wanted})")
    report.item("pins on their edge and layer", not wrong,
                f"{len(signal)} pins as the specification and interface give" if not wrong else listed(wrong, 6))

    clocks = re.findall(r"^\s*create_clock\b.*\[get_ports \{?(\w+)\}?\]", read(args.sdc), re.M)
    unmarked = [name for name in clocks if signal.get(name, {}).get("use") != "CLOCK"]
    report.item("clock pins", bool(clocks) and not unmarked,
                f"{', '.join(clocks)} marked USE CLOCK" if clocks and not unmarked
                else f"not marked USE CLOCK: {', '.join(unmarked) or 'no create_clock in the SDC'}")

    # Supply pins: the top's straps, and the block's own straps where they
    # cross the keep-out, for the sensor
    supply_problems = []
    for name in supply_names:
        pin = pins.get(name)
        if not pin or pin["use"] not in ("POWER", "GROUND"):
            supply_problems.append(f"{name} is no supply pin")
            continue
        layers = {layer for layer, rect in pin["shapes"] if layer not in strap_layers}
        if layers != set(supply_layers):
            supply_problems.append(f"{name} on {', '.join(sorted(layers)) or 'nothing'}")
    report.item("supply pins", not supply_problems,
                f"{', '.join(supply_names)} on {', '.join(supply_layers)}" if not supply_problems
                else "; ".join(supply_problems) + f" (wants {', '.join(supply_layers)})")

    layout_keepout, straps = supply_straps(args.layout_def, strap_layers)
    lacking, astray, buried = [], [], []
    if any(abs(a - b) > KEEPOUT_TOLERANCE for a, b in zip(layout_keepout, keepout)):
        astray.append(f"the layout's keep-out {' '.join(f'{value:g}' for value in layout_keepout)} is not the specification's")
    for name in supply_names:
        shapes = [(layer, rect) for layer, rect in pins.get(name, {}).get("shapes", []) if layer in strap_layers]
        for layer in strap_layers:
            wanted = straps.get((name, layer), [])
            if not wanted:
                lacking.append(f"{name} {layer} (no strap in the layout)")
            for rect in wanted:
                if not any(found == layer and all(abs(a - b) <= EDGE_TOLERANCE for a, b in zip(rect, shape))
                           for found, shape in shapes):
                    lacking.append(f"{name} {layer} {' '.join(f'{value:g}' for value in rect)}")
        for layer, rect in shapes:
            if not inside(rect, layout_keepout):
                astray.append(f"{name} {layer} outside the keep-out")
            if any(name_ == layer and overlap(rect, box) for name_, box in obstructions):
                buried.append(f"{name} {layer} {' '.join(f'{value:g}' for value in rect)}")
    count = sum(len(rects) for rects in straps.values())
    report.item("strap pins in the keep-out", not lacking and not astray and not buried,
                f"{count} strap segments on {', '.join(strap_layers)} are pin shapes, none under an obstruction"
                if not lacking and not astray and not buried
                else "; ".join(filter(None, [f"missing {listed(lacking)}" if lacking else "",
                                             f"astray {listed(astray)}" if astray else "",
                                             f"obstructed {listed(buried)}" if buried else ""])))

    # Sensor corridor: each strip and the landing free of obstructions
    closed = []
    for opening, layer, rect in openings:
        hits = [box for name, box in obstructions if name == layer and overlap(box, rect)]
        if hits:
            closed.append(f"{opening} {layer} ({len(hits)} obstructions, such as "
                          f"{' '.join(f'{value:g}' for value in hits[0])})")
    report.item("corridor open", not closed,
                "; ".join(f"{opening} {layer} {rect[0]:g} {rect[1]:g} {rect[2]:g} {rect[3]:g}"
                          for opening, layer, rect in openings) if not closed else listed(closed, 6))

    # Keep-out: open on its layers, and the signal layers closed everywhere
    # else, the corridor and the strap pins apart
    x0, y0, x1, y1 = keepout
    inner = (x0 + KEEPOUT_TOLERANCE, y0 + KEEPOUT_TOLERANCE, x1 - KEEPOUT_TOLERANCE, y1 - KEEPOUT_TOLERANCE)
    blocked_inside, open_outside = [], []
    for layer in args.obstructed:
        allowed = [rect for _, found, rect in openings if found == layer]
        allowed += [rect for name in supply_names for found, rect in pins.get(name, {}).get("shapes", [])
                    if found == layer and found in strap_layers]
        if layer in keepout_layers:
            allowed.append(keepout)
        allowed = [(a - KEEPOUT_TOLERANCE, b - KEEPOUT_TOLERANCE, c + KEEPOUT_TOLERANCE, d + KEEPOUT_TOLERANCE)
                   for a, b, c, d in allowed]
        grid, columns, rows = covered([rect for name, rect in obstructions if name == layer], size)
        blocked = unblocked = 0
        for row in range(rows):
            y = (row + 0.5) * SAMPLE_STEP
            for column in range(columns):
                x = (column + 0.5) * SAMPLE_STEP
                hit = grid[row * columns + column]
                if layer in keepout_layers and inner[0] < x < inner[2] and inner[1] < y < inner[3]:
                    blocked += hit
                elif not any(a <= x <= c and b <= y <= d for a, b, c, d in allowed):
                    unblocked += not hit
        if blocked:
            blocked_inside.append(f"{layer} ({blocked} samples)")
        if unblocked:
            open_outside.append(f"{layer} ({unblocked} samples)")
    report.item("keep-out open", not blocked_inside,
                f"no obstruction on {', '.join(keepout_layers)} in {x0:g} {y0:g} {x1:g} {y1:g}" if not blocked_inside
                else f"obstructed on {', '.join(blocked_inside)}")
    report.item("obstructions", not open_outside,
                f"{', '.join(args.obstructed)} cover the block outside the keep-out, the corridor and the strap pins"
                if not open_outside
                else f"open elsewhere on {', '.join(open_outside)}, every {SAMPLE_STEP} um")


def overlap(a, b):
    return a[0] < b[2] - EDGE_TOLERANCE and b[0] < a[2] - EDGE_TOLERANCE and \
        a[1] < b[3] - EDGE_TOLERANCE and b[1] < a[3] - EDGE_TOLERANCE


def inside(rect, box):
    return all(rect[index] >= box[index] - EDGE_TOLERANCE for index in (0, 1)) and \
        all(rect[index] <= box[index] + EDGE_TOLERANCE for index in (2, 3))


def check_liberty(report, args, ports, read_bits):
    budgets = budget_ports(args.sdc, ports)
    views = {}
    for label, path in (("slow", args.slow), ("fast", args.fast)):
        views[label] = liberty_pins(liberty_groups(path))
        names = set()
        for name in views[label]:
            names.add(name)
        bits = {bit for bit in ports if bit in names or bit.split("[")[0] in names}
        missing = set(ports) - bits
        report.item(f"{label} Liberty pins", not missing,
                    f"every port of the netlist in {path}" if not missing else f"missing {listed(missing)}")

    for label in ("slow", "fast"):
        lacking, unread = [], []
        for bit, (kind, clock, _) in sorted(budgets.items()):
            arcs = [(kind_, related) for kind_, related, _ in arcs_for(views[label], bit) if related == clock]
            if kind == "input":
                needed = {"setup", "hold"}
                have = {kind_.split("_")[0] for kind_, _ in arcs} & needed
            else:
                needed = {"edge"}
                have = {"edge" for kind_, _ in arcs if kind_ in ("rising_edge", "falling_edge")}
            if have == needed:
                continue
            if kind == "input" and not have and bit not in read_bits:
                unread.append(bit)
            else:
                lacking.append(f"{bit} (no {', '.join(sorted(needed - have))} arc to {clock})")
        detail = f"{len(budgets) - len(lacking) - len(unread)} of {len(budgets)} budgeted ports have their arcs"
        if unread:
            detail += f"; {len(unread)} inputs that nothing reads have none ({listed(unread, 3)})"
        report.item(f"{label} Liberty arcs of the budgeted ports", not lacking, detail if not lacking else listed(lacking, 6))

    slower, compared = [], 0
    worst = None
    for bit, (kind, clock, _) in sorted(budgets.items()):
        if kind != "output":
            continue
        values = {}
        for label in ("slow", "fast"):
            numbers = [value for kind_, related, found in arcs_for(views[label], bit)
                       if kind_ in ("rising_edge", "falling_edge") and related == clock for value in found]
            values[label] = (min(numbers), max(numbers)) if numbers else None
        if not values["slow"] or not values["fast"]:
            continue
        compared += 1
        for side, index in (("early", 0), ("late", 1)):
            ratio = values["fast"][index] / values["slow"][index]
            if worst is None or ratio > worst[0]:
                worst = (ratio, bit, side, values["fast"][index], values["slow"][index])
            if ratio > FAST_RATIO:
                slower.append(f"{bit} {side} {values['fast'][index]:.1f} against {values['slow'][index]:.1f}")
    if not compared:
        report.item("fast clock-to-output", False, "no output has a clock-to-output arc in both views")
        return
    detail = (f"{compared} outputs at most {FAST_RATIO:g} of the slow view; largest share {worst[0]:.2f} "
              f"({worst[1]} {worst[2]}, {worst[3]:.1f} against {worst[4]:.1f})")
    report.item("fast clock-to-output", not slower, detail if not slower else f"not clearly smaller: {listed(slower, 4)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--module", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--slow", required=True, help="Liberty of the slow corner")
    parser.add_argument("--fast", required=True, help="Liberty of the fast corner")
    parser.add_argument("--sdc", required=True, help="SDC whose port budgets the views must carry")
    parser.add_argument("--interface", required=True, help="document with the port table")
    parser.add_argument("--specification", required=True, help="document with the pin layers and keep-out")
    parser.add_argument("--obstructed", nargs="+", required=True, help="layers the abstract must close")
    parser.add_argument("--layout-def", required=True, help="final DEF, for the straps that cross the keep-out")
    args = parser.parse_args()

    report = Report()
    try:
        ports, read_bits = netlist_ports(args.netlist, args.module)
        check_lef(report, args, ports)
        check_liberty(report, args, ports, read_bits)
    except (Unreadable, IndexError, ValueError, RecursionError) as error:
        print(f"FAIL  views: {error}")
        print("views: FAIL (a check could not run)")
        return 2
    print("views: pass" if not report.failures else f"views: FAIL ({report.failures} checks)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
