#!/usr/bin/env python3
"""Drop, resistance and allowed current of the sensor's supply straps."""

import argparse
import bisect
import collections
import csv
import json
import math
import os
import re
import sys
import tomllib

METHOD = """\
The sign-off writes voltages at instance pins only, so we rebuild its grid
from the tap layer up (the straps and vias of its DEF, with the resistances
that the probe used), draw the sign-off's own currents out of the tap layer
from below, hold the top pins at the supply and solve. This gives the drop at
the keep-out's straps, and the model's via currents must agree with the
sign-off's. R comes from the router's grid analysis of this layout, fed at
the top pins as the sign-off feeds it. It runs as is, and then once for each
tap with a probe current drawn there, on an M5 strap in the keep-out at its
ends, at each M6 strap that it meets and halfway between. R is the largest
rise of a tap's own drop per ampere. A sensor that spreads its current over
several taps raises no point by more than R times its current, so the
straps' limit, taken with the worst drop and the worst R together, is on the
safe side. Each pin of the block must also stay within the limit after rising
by its largest rise over all taps, which gives the pins' limit. The allowed
current is the smaller of the two."""

DBU = 1000


class InputError(Exception):
    pass


def opened(path, **options):
    try:
        return open(path, **options)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")


def read_tsv(path):
    with opened(path, newline="") as stream:
        return list(csv.DictReader(stream, delimiter="\t"))


def read_csv(path, numbers):
    """Rows of a sign-off CSV file, with the given columns as numbers."""
    with opened(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header:
            raise InputError(f"{path} is empty")
        for line, row in enumerate(rows, 2):
            try:
                if len(row) != len(header):
                    raise ValueError
                yield [float(value) if column in numbers else value for column, value in enumerate(row)]
            except ValueError:
                raise InputError(f"{path}:{line}: unreadable line")


def microns(value):
    return round(value * DBU)


# Layout
Layout = collections.namedtuple("Layout", "keepout vias wires placed pin_layers uses")

WIRING = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+)(?: -?\d+)? \)"
                    r"(?: \( (\S+) (\S+)(?: -?\d+)? \))?(?: (\S+))?")


def read_def(path, nets):
    """Keep-out, vias, and the strap wires, placed vias and pin layers of each net."""
    layout = Layout([], {}, {net: [] for net in nets}, {net: [] for net in nets},
                    {net: set() for net in nets}, {})
    section = net = pin_net = None
    with opened(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] in ("VIAS", "PINS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section == "VIAS" and words[0] == "-":
                layout.vias[words[1]] = line
            elif section == "BLOCKAGES" and words[:2] == ["-", "PLACEMENT"]:
                layout.keepout.append(tuple(int(value) for value in re.findall(r"-?\d+", line)[:4]))
            elif section == "PINS":
                if words[0] == "-":
                    found = re.search(r"\+ NET (\S+)", line)
                    pin_net = found.group(1) if found else None
                elif pin_net in nets and "LAYER" in words:
                    layout.pin_layers[pin_net].add(words[words.index("LAYER") + 1])
            elif section == "SPECIALNETS":
                if words[0] == "-":
                    net = words[1] if words[1] in nets else None
                if not net:
                    continue
                found = re.search(r"\+ USE (\w+)", line)
                if found:
                    layout.uses[net] = found.group(1)
                for layer, width, x0, y0, x1, y1, via in WIRING.findall(line):
                    x0, y0 = int(x0), int(y0)
                    if x1:
                        x1 = x0 if x1 == "*" else int(x1)
                        y1 = y0 if y1 == "*" else int(y1)
                        if int(width):
                            layout.wires[net].append((layer, int(width), min(x0, x1), min(y0, y1),
                                                      max(x0, x1), max(y0, y1)))
                    elif via and via != ";":
                        layout.placed[net].append((via, x0, y0))
    if len(layout.keepout) != 1:
        raise InputError(f"{path}: expected one placement blockage (the keep-out), found {len(layout.keepout)}")
    for net in nets:
        if not layout.wires[net] or not layout.pin_layers[net]:
            raise InputError(f"{path}: no straps or no pins of {net}")
    return layout._replace(keepout=layout.keepout[0])


def read_cut_classes(path):
    """Cuts that each cut class counts as, keyed by layer and sides."""
    with opened(path) as stream:
        text = stream.read()
    classes = {}
    for layer, body in re.findall(r"^LAYER (\S+)(.*?)^END \1", text, re.S | re.M):
        for width, length, cuts in re.findall(r"CUTCLASS \S+ WIDTH ([\d.]+) LENGTH ([\d.]+)(?: CUTS (\d+))?", body):
            classes[(layer, *sorted((microns(float(width)), microns(float(length)))))] = int(cuts or 1)
    return classes


def via_cuts(text, cut_classes, layer_types):
    """Lower and upper layer of a DEF via, its cut layer and its cuts as the kit counts them."""
    found = re.search(r"LAYERS (\S+) (\S+) (\S+)", text)
    if found:
        lower, cut_layer, upper = found.groups()
        sides = sorted(map(int, re.search(r"CUTSIZE (\d+) (\d+)", text).groups()))
        rows, columns = map(int, re.search(r"ROWCOL (\d+) (\d+)", text).groups())
        cuts = [(cut_layer, *sides)] * (rows * columns)
        metals = [lower, upper]
    else:
        cuts = []
        metals = []
        for layer, x0, y0, x1, y1 in re.findall(r"RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
            if layer_types.get(layer) == "cut":
                cuts.append((layer, *sorted((abs(int(x1) - int(x0)), abs(int(y1) - int(y0))))))
            elif layer not in metals:
                metals.append(layer)
    if len(metals) != 2 or not cuts:
        raise InputError(f"via {text.split()[1]} has no cuts between two metal layers")
    return metals[0], metals[1], cuts[0][0], sum(cut_classes.get(cut, 1) for cut in cuts)


# Sign-off output
def read_currents(path, below, bottom, compared):
    """Currents into the bottom strap layer from below, by place, and on the compared vias."""
    sinks = collections.defaultdict(float)
    vias = {}
    for row in read_csv(path, {1, 2, 4, 5, 6}):
        ends = tuple(sorted([(row[0], microns(row[1]), microns(row[2])), (row[3], microns(row[4]), microns(row[5]))]))
        layers = (ends[0][0], ends[1][0])
        if layers == (below, bottom):
            sinks[ends[1][1:]] += row[6]
        elif layers in compared:
            vias[ends] = row[6]
    return sinks, vias


def read_voltages(path):
    voltages = {(row[0], row[1]): (row[3], row[4], row[5]) for row in read_csv(path, {3, 4, 5})}
    if not voltages:
        raise InputError(f"{path} holds no pins")
    return voltages


def signoff_drop(report, net):
    """The sign-off's own worst drop of a net: percent, mV and instance."""
    for item in report.get("checks", {}).get("ir", {}).get("items", []):
        if item.get("name") == f"drop/{net}":
            found = re.match(r"([\d.]+) % .*?([\d.]+) mV at (\S+)", item.get("text", ""))
            if found:
                return float(found.group(1)), float(found.group(2)), found.group(3)
    raise InputError(f"the sign-off report has no drop/{net} item")


# Strap model
class Grid:
    """Straps and vias from the tap layer up, as resistors between nodes."""

    def __init__(self, wires, placed, via_table, sheet, cut_ohms, layers):
        self.wires = [wire for wire in wires if wire[0] in layers]
        self.sheet = sheet
        self.stops = collections.defaultdict(set)
        self.edges = []
        for name, x, y in placed:
            lower, upper, cut_layer, cuts = via_table[name]
            if lower in layers and upper in layers:
                ends = [self.stop(lower, x, y), self.stop(upper, x, y)]
                if None not in ends:
                    self.edges.append((*ends, cut_ohms[cut_layer] / cuts))

    def stop(self, layer, x, y):
        """The node where a point meets the centre line of its wire, if on one."""
        for index, (name, width, x0, y0, x1, y1) in enumerate(self.wires):
            if name == layer and x0 - width // 2 <= x <= x1 + width // 2 and y0 - width // 2 <= y <= y1 + width // 2:
                point = (x0, y) if x0 == x1 else (x, y0)
                self.stops[index].add(point)
                return (layer, *point)
        return None

    def build(self, top):
        for index, (layer, width, x0, y0, x1, y1) in enumerate(self.wires):
            along = 1 if x0 == x1 else 0
            points = sorted(self.stops[index], key=lambda point: point[along])
            for first, second in zip(points, points[1:]):
                length = second[along] - first[along]
                if length > 0:
                    self.edges.append(((layer, *first), (layer, *second), self.sheet[layer] * length / width))
        self.free = sorted({node for edge in self.edges for node in edge[:2] if node[0] != top})
        self.index = {node: number for number, node in enumerate(self.free)}
        self.neighbours = [[] for _ in self.free]
        self.diagonal = [0.0] * len(self.free)
        for first, second, ohms in self.edges:
            conductance = 1.0 / max(ohms, 1e-6)
            ends = [self.index.get(first), self.index.get(second)]
            for end in ends:
                if end is not None:
                    self.diagonal[end] += conductance
            if None not in ends:
                self.neighbours[ends[0]].append((ends[1], conductance))
                self.neighbours[ends[1]].append((ends[0], conductance))

    def solve(self, loads):
        """Drop at each node for currents drawn at nodes, by conjugate gradients."""
        size = len(self.free)
        rhs = [0.0] * size
        for node, amps in loads.items():
            rhs[self.index[node]] += amps
        drop = [0.0] * size
        residual = rhs[:]
        scaled = [value / diagonal for value, diagonal in zip(residual, self.diagonal)]
        direction = scaled[:]
        product = sum(a * b for a, b in zip(residual, scaled))
        target = 1e-10 * math.sqrt(sum(value * value for value in rhs))
        for _ in range(size):
            applied = [self.diagonal[row] * direction[row] - sum(g * direction[col] for col, g in self.neighbours[row])
                       for row in range(size)]
            step = product / sum(a * b for a, b in zip(direction, applied))
            drop = [value + step * change for value, change in zip(drop, direction)]
            residual = [value - step * change for value, change in zip(residual, applied)]
            if math.sqrt(sum(value * value for value in residual)) < target:
                return dict(zip(self.free, drop))
            scaled = [value / diagonal for value, diagonal in zip(residual, self.diagonal)]
            previous, product = product, sum(a * b for a, b in zip(residual, scaled))
            direction = [value + product / previous * change for value, change in zip(scaled, direction)]
        raise InputError("the strap model did not converge")


# Probe
def span_peak(first, middle, last):
    """Largest value of the parabola through three evenly spaced points."""
    curve = 2 * first + 2 * last - 4 * middle
    slope = 4 * middle - 3 * first - last
    peak = max(first, middle, last)
    if curve < 0 and 0 < -slope / (2 * curve) < 1:
        place = -slope / (2 * curve)
        peak = max(peak, first + slope * place + curve * place * place)
    return peak


def probe_resistance(taps):
    """Largest resistance along the straps, and the tap of its span's middle.

    A tap's resistance is a parabola along a span without loads, so a span's
    ends and middle give its peak exactly."""
    worst = (0.0, None)
    straps = collections.defaultdict(list)
    for tap in taps:
        straps[tap["x"]].append(tap)
    for strap in straps.values():
        strap.sort(key=lambda tap: float(tap["y"]))
        kinds = [tap["kind"] for tap in strap]
        if len(kinds) % 2 == 0 or kinds != ["node", "middle"] * (len(kinds) // 2) + ["node"]:
            raise InputError(f"the probe's taps at x = {strap[0]['x']} are no row of nodes and middles")
        for start in range(0, len(strap) - 2, 2):
            peak = span_peak(*(float(tap["ohms"]) for tap in strap[start:start + 3]))
            if peak > worst[0]:
                worst = (peak, strap[start + 1])
    return worst


def pin_transfer(voltages, rows, reach=2.0):
    """Each sign-off pin's largest rise per ampere, from the probed pins beside it.

    Cells of the two layouts may differ in name and place, so pins pair up by
    row and place. The rise changes slowly along a rail, and the larger of
    the two neighbours within reach is taken."""
    lines = collections.defaultdict(list)
    for row in rows:
        lines[microns(float(row["y"]))].append((float(row["x"]), float(row["ohms"])))
    for line in lines.values():
        line.sort()
    result = {}
    for pin, (x, y, _) in voltages.items():
        line = lines.get(microns(y), [])
        place = bisect.bisect_left(line, (x, -1.0))
        beside = [ohms for spot, ohms in line[max(place - 1, 0):place + 1] if abs(spot - x) <= reach]
        if beside:
            result[pin] = max(beside)
    return result


def analyse(net, args, layout, limit, report):
    """Figures of one net, and lines that tell where they come from."""
    resistance = {row["layer"]: row for row in read_tsv(os.path.join(args.probe, "resistance.tsv"))}
    layer_types = {name: row["type"] for name, row in resistance.items()}
    metals = [name for name in resistance if layer_types[name] == "routing"]
    if args.tap_layer not in metals[1:] or not layout.pin_layers[net] <= set(metals):
        raise InputError(f"{args.probe}/resistance.tsv lacks the layers of the straps")
    top = max(layout.pin_layers[net], key=metals.index)
    layers = metals[metals.index(args.tap_layer):metals.index(top) + 1]
    below = metals[metals.index(args.tap_layer) - 1]
    sheet = {name: float(resistance[name]["ohms"]) for name in layers}
    cut_ohms = {name: float(row["ohms"]) for name, row in resistance.items() if row["type"] == "cut"}
    if min(sheet.values()) <= 0:
        raise InputError(f"a strap layer has no resistance in {args.probe}/resistance.tsv")
    cut_classes = read_cut_classes(args.tech_lef)
    via_table = {}
    for name, _, _ in layout.placed[net]:
        if name not in layout.vias:
            raise InputError(f"{args.def_file}: via {name} is not defined in the DEF")
        via_table[name] = via_table.get(name) or via_cuts(layout.vias[name], cut_classes, layer_types)

    # Sign-off's pins and currents
    voltages = read_voltages(os.path.join(args.ir, f"{net}.voltage.csv"))
    level = 0.0 if layout.uses.get(net) == "GROUND" else args.volts
    drops = {pin: abs(level - voltage) for pin, (_, _, voltage) in voltages.items()}
    worst_pin = max(drops, key=drops.get)
    signoff_pct, signoff_mv, signoff_at = signoff_drop(report, net)
    # Pins of equal drop are ties, and the sign-off may name any of them.
    tied = {pin[0].replace("\\", "") for pin, drop in drops.items() if abs(drop - drops[worst_pin]) < 1e-9}
    if abs(drops[worst_pin] * 1000 - signoff_mv) > 0.01 or signoff_at.replace("\\", "") not in tied:
        raise InputError(f"{args.ir}/{net}.voltage.csv: worst pin {worst_pin[0]} at {drops[worst_pin] * 1000:.2f} mV, "
                         f"but the sign-off reports {signoff_mv:.2f} mV at {signoff_at}")
    compared = set(zip(layers[:2], layers[1:3]))
    sinks, signoff_vias = read_currents(os.path.join(args.ir, f"{net}.current.csv"), below, args.tap_layer, compared)

    # Probe's taps and pins
    taps = read_tsv(os.path.join(args.probe, f"{net}.taps.tsv"))
    if not taps:
        raise InputError(f"{args.probe}/{net}.taps.tsv has no taps")
    probe_ohms, probe_tap = probe_resistance(taps)
    transfer_rows = read_tsv(os.path.join(args.probe, f"{net}.transfer.tsv"))
    if abs(len(voltages) - len(transfer_rows)) > 0.02 * len(transfer_rows):
        raise InputError(f"{args.ir}/{net}.voltage.csv holds {len(voltages)} pins, the probed layout "
                         f"{len(transfer_rows)}")
    transfer = pin_transfer(voltages, transfer_rows)
    if len(transfer) < 0.98 * len(voltages):
        raise InputError(f"only {len(transfer)} of the {len(voltages)} pins in {args.ir}/{net}.voltage.csv have a "
                         f"probed pin beside them")

    # Strap model under the sign-off's currents
    grid = Grid(layout.wires[net], layout.placed[net], via_table, sheet, cut_ohms, layers)
    loads = collections.defaultdict(float)
    for (x, y), amps in sinks.items():
        node = grid.stop(args.tap_layer, x, y)
        if node:
            loads[node] += amps
    total = sum(sinks.values())
    if total <= 0 or sum(loads.values()) < 0.99 * total:
        raise InputError(f"{args.ir}/{net}.current.csv: of {total * 1000:.2f} mA into {args.tap_layer} from below, "
                         f"{sum(loads.values()) * 1000:.2f} land on its straps")
    tap_nodes = [grid.stop(args.tap_layer, microns(float(tap["x"])), microns(float(tap["y"]))) for tap in taps]
    if None in tap_nodes:
        tap = taps[tap_nodes.index(None)]
        raise InputError(f"the probe's tap ({tap['x']}, {tap['y']}) is on no {args.tap_layer} strap of {args.def_file}")
    kx0, ky0, kx1, ky1 = layout.keepout
    for layer, width, x0, y0, x1, y1 in list(grid.wires):
        if layer in args.strap_layers and x0 == x1 and kx0 <= x0 <= kx1:
            for y in (ky0, ky1):
                if y0 <= y <= y1:
                    grid.stop(layer, x0, y)
        elif layer in args.strap_layers and y0 == y1 and ky0 <= y0 <= ky1:
            for x in (kx0, kx1):
                if x0 <= x <= x1:
                    grid.stop(layer, x, y0)
    grid.build(top)
    drop = grid.solve(loads)
    inside = [node for node in grid.free if node[0] in args.strap_layers
              and kx0 <= node[1] <= kx1 and ky0 <= node[2] <= ky1]
    if not inside:
        raise InputError(f"no {'/'.join(args.strap_layers)} strap of {net} crosses the keep-out")
    strap_at = max(inside, key=drop.get)

    # Model against the sign-off's via currents
    pairs = [(abs(drop.get(first, 0.0) - drop.get(second, 0.0)) / ohms, signoff_vias[key])
             for first, second, ohms in grid.edges
             for key in [tuple(sorted((first, second)))] if key in signoff_vias]
    if len(pairs) < 50:
        raise InputError(f"only {len(pairs)} vias of the strap model are in {args.ir}/{net}.current.csv")
    errors = sorted(abs(model - signoff) / signoff for model, signoff in pairs if signoff > 0)
    median = errors[len(errors) // 2]
    overall = abs(sum(model for model, _ in pairs) / sum(signoff for _, signoff in pairs) - 1)
    if median > 0.1 or overall > 0.05:
        raise InputError(f"the strap model is {median:.1%} (median) and {overall:.1%} (sum) off the sign-off's "
                         f"currents in {len(pairs)} vias")

    # The model leaves out the grid below the straps, so its resistance at
    # the worst tap must be a little above the probe's.
    worst_node = tap_nodes[taps.index(probe_tap)]
    model_ohms = grid.solve({worst_node: 1.0})[worst_node]
    if not 0.8 <= float(probe_tap["ohms"]) / model_ohms <= 1.05:
        raise InputError(f"the probe's {float(probe_tap['ohms']):.2f} ohm at ({probe_tap['x']}, {probe_tap['y']}) "
                         f"is far from the strap model's {model_ohms:.2f} ohm")

    headroom = limit - drop[strap_at]
    pin_amps, tight_pin = min(((limit - drops[pin]) / ohms, pin) for pin, ohms in transfer.items() if ohms > 0)
    x, y, _ = voltages[tight_pin]
    notes = [
        f"{net}: the straps in the keep-out drop most at {strap_at[0]} ({strap_at[1] / DBU:.3f}, "
        f"{strap_at[2] / DBU:.3f}); the strap model is {median:.1%} (median) off the sign-off's currents "
        f"in {len(pairs)} vias",
        f"{net}: R peaks halfway at ({probe_tap['x']}, {probe_tap['y']}), where the strap model without the grid "
        f"below gives {model_ohms:.2f} ohm and the probe {float(probe_tap['ohms']):.2f}",
        f"{net}: the tightest pin is {tight_pin[0]} at ({x:.3f}, {y:.3f}), {drops[tight_pin] * 1000:.2f} mV "
        f"in the sign-off and {transfer[tight_pin]:.2f} ohm from the taps",
    ]
    figures = {"net": net, "strap_mv": drop[strap_at] * 1000, "signoff_mv": signoff_mv, "signoff_pct": signoff_pct,
               "headroom_mv": headroom * 1000, "ohms": probe_ohms, "strap_ma": headroom / probe_ohms * 1000,
               "pin_ma": pin_amps * 1000}
    figures["allowed_ma"] = min(figures["strap_ma"], figures["pin_ma"])
    return figures, notes


def main():
    parser = argparse.ArgumentParser(description="Supply figures of the straps in the sensor keep-out.")
    parser.add_argument("--ir", required=True, help="the sign-off run's ir folder")
    parser.add_argument("--report", help="the sign-off run's report.json; default: beside the ir folder")
    parser.add_argument("--def", dest="def_file", help="the sign-off run's DEF; default: its layout/final.def")
    parser.add_argument("--probe", required=True, help="folder of the probe's results (scripts/sensor_probe.tcl)")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--limits", required=True, help="limits file of the sign-off, with ir_drop_pct")
    parser.add_argument("--volts", type=float, required=True, help="supply voltage")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--tap-layer", default="M5")
    parser.add_argument("--strap-layers", nargs="+", default=["M5", "M6"])
    args = parser.parse_args()
    run = os.path.dirname(os.path.normpath(args.ir))
    args.report = args.report or os.path.join(run, "report.json")
    args.def_file = args.def_file or os.path.join(run, "layout", "final.def")

    print(f"Sensor supply from {args.ir}, probed in {args.probe}\n")
    print(METHOD + "\n")
    results = []
    notes = []
    try:
        with opened(args.limits, mode="rb") as stream:
            try:
                limit_pct = float(tomllib.load(stream)["limits"]["ir_drop_pct"])
            except (KeyError, ValueError):
                raise InputError(f"{args.limits} gives no limits.ir_drop_pct")
        with opened(args.report) as stream:
            try:
                report = json.load(stream)
            except ValueError:
                raise InputError(f"{args.report} is no JSON file")
        layout = read_def(args.def_file, args.nets)
        for net in args.nets:
            figures, lines = analyse(net, args, layout, limit_pct / 100 * args.volts, report)
            results.append(figures)
            notes += lines
    except InputError as error:
        print(f"FAIL  {error}")
        sys.exit(1)

    supply_mv = args.volts * 1000
    print(f"{'':5}{'keep-out straps':>18}{'sign-off worst':>18}{'headroom':>10}{'R':>8}"
          f"{'limit by straps':>17}{'by pins':>9}{'allowed':>9}")
    print(f"{'net':5}{'mV':>10}{'%':>8}{'mV':>10}{'%':>8}{'mV':>10}{'ohm':>8}{'mA':>17}{'mA':>9}{'mA':>9}")
    for figures in results:
        print(f"{figures['net']:5}{figures['strap_mv']:10.2f}{figures['strap_mv'] / supply_mv * 100:8.2f}"
              f"{figures['signoff_mv']:10.2f}{figures['signoff_pct']:8.2f}{figures['headroom_mv']:10.2f}"
              f"{figures['ohms']:8.2f}{figures['strap_ma']:17.2f}{figures['pin_ma']:9.2f}{figures['allowed_ma']:9.2f}")
    print("\n" + "\n".join(notes) + "\n")
    tightest = min(results, key=lambda figures: figures["allowed_ma"])
    if tightest["allowed_ma"] <= 0:
        print(f"FAIL  {tightest['net']} has no headroom to {limit_pct:g}% left at the keep-out")
        sys.exit(1)
    print(f"PASS  the sensor may draw {tightest['allowed_ma']:.2f} mA (static) over the keep-out's straps, "
          f"set by {tightest['net']}")


if __name__ == "__main__":
    main()
