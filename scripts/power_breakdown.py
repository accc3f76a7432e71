#!/usr/bin/env python3
"""Break a sign-off run's power down by group, unit, layout step and cell type."""

import argparse
import collections
import glob
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import unit_picture  # noqa: E402

GROUPS = ("clock", "sequential", "combinational", "macro")
PARTS = ("internal", "switching", "leakage")
TOLERANCE = 0.005
WIRE_TOLERANCE = 0.01
CLOCK_PORTS = ("clk_core", "clk_cfg")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC_DFF)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
TIE = re.compile(r"^TIE")
TAP = re.compile(r"^TAPCELL")
FILL = re.compile(r"^(FILLER|DECAP)")
VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")

STEPS = (
    "SRAMs",
    "synthesized, unchanged",
    "scan swap",
    "scan lockups, scan-out gates",
    "scan enable tree",
    "port buffers",
    "electrical repair",
    "setup repair, new cells",
    "resized by repair",
    "hold repair",
    "clock tree",
    "clock delay buffers",
    "SRAM clock buffers",
    "small-clock buffers",
    "spares",
    "ties",
    "renamed registers",
    "other added",
)


class CheckFailed(Exception):
    pass


def mw(value):
    return value * 1e3


def read_synth(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s+(\S+)\s+\\?(\S+)\s+\(", line)
            if found and ("_ASAP7_" in found.group(1) or found.group(1).startswith("fakeram")):
                cells[found.group(2)] = found.group(1)
    if not cells:
        raise CheckFailed(f"no cells in {path}")
    return cells


def read_table(path, expected):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise CheckFailed(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            words = line.rstrip("\n").split("\t")
            try:
                if len(words) != 6:
                    raise ValueError
                rows[words[0]] = (words[1], *(float(word) for word in words[2:]))
            except ValueError:
                raise CheckFailed(f"{path}:{number}: unparsed line {line.strip()[:80]!r}") from None
    missing = [name for name in expected if name not in rows]
    if missing:
        raise CheckFailed(f"{path}: {len(missing)} of {len(expected)} placed cells have no row, "
                          f"such as {missing[0]}")
    return rows


def read_lef_pins(lef_files):
    directions = collections.defaultdict(dict)
    for path in lef_files:
        master = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif master and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    directions[master][pin] = words[1]
    return directions


# Routed length of every regular net, and its pins with ports
def read_routes(path, scale):
    lengths, pins = {}, {}
    with open(path) as handle:
        text = handle.read()
    body = unit_picture.section(text, "NETS")
    for entry in body.split(";\n"):
        found = re.match(r"\s*-\s+(\S+)(.*?)(?=\n\s*\+|$)", entry, re.S)
        if not found:
            continue
        name = found.group(1)
        pins[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2))]
        length = 0
        for segment in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment.split("RECT")[0]):
                if x.lstrip("-").isdigit() or x == "*":
                    point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
                    if last is not None:
                        length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                    last = point
        lengths[name] = length / scale
    return lengths, pins


def table(headers, rows, formats=None):
    formats = formats or {}
    cells = [[formats.get(i, "{}").format(value) if not isinstance(value, str) else value
              for i, value in enumerate(row)] for row in rows]
    widths = [max(len(str(h)), *(len(r[i]) for r in cells)) if cells else len(h) for i, h in enumerate(headers)]
    lines = ["  ".join(h.ljust(w) if i == 0 else h.rjust(w) for i, (h, w) in enumerate(zip(headers, widths)))]
    for row in cells:
        lines.append("  ".join(c.ljust(w) if i == 0 else c.rjust(w) for i, (c, w) in enumerate(zip(row, widths))))
    return "\n".join(lines)


def compare(label, ours, theirs, tolerance, failures):
    if theirs is None:
        failures.append(f"{label}: no figure in report.json")
        return
    gap = abs(ours - theirs) / abs(theirs) if theirs else abs(ours)
    verdict = "ok" if gap <= tolerance else "over"
    print(f"  {label:34} {ours:11.4f} {theirs:11.4f}  {100 * gap:6.3f}%  {verdict}")
    if gap > tolerance:
        failures.append(f"{label}: {ours:.4f} against {theirs:.4f}, {100 * gap:.2f}% apart "
                        f"(at most {100 * tolerance:g}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder")
    parser.add_argument("synth", help="synthesized netlist of the same RTL")
    parser.add_argument("--platform", required=True, help="ASAP7 platform folder")
    parser.add_argument("--limits", required=True, help="the sign-off's limits file, for the SRAMs' fixed power")
    parser.add_argument("--table", default=None, help="cell table in place of the run's power/instances.tsv")
    parser.add_argument("--corner", action="append", default=[], metavar="NAME=TABLE",
                        help="cell table of the same layout at another corner")
    parser.add_argument("--json", default=None, help="figures to write")
    args = parser.parse_args()
    try:
        return breakdown(args)
    except CheckFailed as error:
        print(f"FAIL  power breakdown: {error}")
        return 1
    except (OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL  power breakdown: {type(error).__name__}: {error}")
        return 1


def breakdown(args):
    with open(os.path.join(args.run, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    with open(args.limits, "rb") as handle:
        fixed_mw = tomllib.load(handle).get("power", {}).get("macro_mw", {})

    # Layout
    lef_files = sorted(glob.glob(os.path.join(args.platform, "lef", "asap7sc7p5t_28_*_1x_*.lef")))
    lef_files.append(os.path.join(args.platform, "lef", "fakeram_256x64.lef"))
    sizes = unit_picture.read_sizes(lef_files)
    directions = read_lef_pins(lef_files)
    def_path = os.path.join(args.run, "layout", "final.def")
    _, components, _, _, _, nets = unit_picture.read_def(def_path)
    labels, _ = unit_picture.assign_units(components, nets)
    with open(def_path) as handle:
        scale = next(float(line.split()[3]) for line in handle if line.startswith("UNITS DISTANCE MICRONS"))
    lengths, net_pins = read_routes(def_path, scale)
    synth = read_synth(args.synth)
    rows = read_table(args.table or os.path.join(args.run, "power", "instances.tsv"), components)

    def master(name):
        return components[name][0]

    def is_output(inst, pin):
        return directions.get(master(inst), {}).get(pin) == "OUTPUT"

    drivers, sinks, outputs = {}, collections.defaultdict(list), collections.defaultdict(list)
    port_nets = collections.defaultdict(list)
    for net, members in net_pins.items():
        for inst, pin in members:
            if inst == "PIN":
                port_nets[pin].append(net)
            elif inst not in components:
                continue
            elif is_output(inst, pin):
                drivers[net] = (inst, pin)
                outputs[inst].append(net)
            else:
                sinks[net].append((inst, pin))

    # Groups
    # A clock gate's output is a clock net, so the gate and everything up to
    # the registers' clock pins form the clock network.
    clock_cells, clock_nets = set(), set()
    frontier = [net for port in CLOCK_PORTS for net in port_nets.get(port, [])]
    if not frontier:
        raise CheckFailed("no clock port net in the DEF")
    while frontier:
        net = frontier.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for inst, pin in sinks[net]:
            name = master(inst)
            if name.startswith("ICG") and pin == "CLK" or not SEQUENTIAL.match(name) and not name.startswith("fakeram"):
                clock_cells.add(inst)
                frontier.extend(outputs[inst])

    def group_of(name, cell):
        if cell.startswith("fakeram"):
            return "macro"
        if name in clock_cells:
            return "clock"
        if SEQUENTIAL.match(cell):
            return "sequential"
        return "combinational"

    groups = {name: group_of(name, row[0]) for name, row in rows.items()}
    by_group = collections.defaultdict(lambda: [0.0] * 4)
    for name, row in rows.items():
        total = by_group[groups[name]]
        for index in range(4):
            total[index] += row[index + 1]
    sram_cells = [row[0] for name, row in rows.items() if groups[name] == "macro"]
    fixed = sum(fixed_mw.get(cell, 0.0) for cell in sram_cells)
    if sram_cells and not fixed:
        raise CheckFailed(f"the limits give no fixed power for {sram_cells[0]}")

    print(f"Power of {args.run} at TT, mW")
    print()
    grid = []
    for group in GROUPS:
        values = [mw(v) for v in by_group[group]]
        if group == "macro":
            grid.append(("macro, Liberty", *values))
            grid.append((f"macro, fixed ({len(sram_cells)} x {fixed / max(len(sram_cells), 1):g})", 0.0, 0.0, 0.0, fixed))
            grid.append(("macro", values[0], values[1], values[2], values[3] + fixed))
        else:
            grid.append((group, *values))
    sums = [sum(mw(by_group[g][i]) for g in GROUPS) for i in range(4)]
    grid.append(("total", sums[0], sums[1], sums[2], sums[3] + fixed))
    print(table(("group", "internal", "switching", "leakage", "total"), grid, {i: "{:.3f}" for i in range(1, 5)}))
    print()

    failures = []
    print("Against report.json")
    for group in GROUPS:
        ours = mw(by_group[group][3]) + (fixed if group == "macro" else 0.0)
        compare(f"{group}_power_mw", ours, figures.get(f"{group}_power_mw"), TOLERANCE, failures)
    for index, part in enumerate(PARTS):
        compare(f"{part}_power_mw", sums[index], figures.get(f"{part}_power_mw"), TOLERANCE, failures)
    compare("power_mw", sums[3] + fixed, figures.get("power_mw"), TOLERANCE, failures)
    print()

    # Standard cells
    if figures.get("power_mw") is None or figures.get("macro_power_mw") is None:
        raise CheckFailed("report.json lacks power_mw or macro_power_mw")
    standard = figures["power_mw"] - figures["macro_power_mw"]
    print(f"Standard cells: {figures['power_mw']:.3f} - {figures['macro_power_mw']:.3f} = {standard:.3f} mW, "
          f"90% of it {0.9 * standard:.3f} mW, a cut of {0.1 * standard:.3f} mW")
    print()

    # Flow-added cells
    scan_enable_tree = set()
    frontier = list(port_nets.get("scan_en", []))
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in sinks[net]:
            if BUFFER.match(master(inst)) and inst not in synth:
                scan_enable_tree.add(inst)
                frontier.extend(outputs[inst])

    def step_of(name):
        cell = master(name)
        if TAP.match(cell):
            return "taps"
        if FILL.match(cell):
            return "fill"
        if name.startswith("spare_"):
            return "spares"
        if cell.startswith("fakeram"):
            return "SRAMs"
        if name in synth:
            if synth[name] == cell:
                return "synthesized, unchanged"
            if synth[name].startswith("DFF") and cell.startswith("SDF"):
                return "scan swap"
            return "resized by repair"
        if name.startswith(("scan_lockup_", "scan_out_gate_")):
            return "scan lockups, scan-out gates"
        if name in scan_enable_tree:
            return "scan enable tree"
        if re.match(r"(input|output|port_buf)\d+$", name):
            return "port buffers"
        if name.startswith("sram_clkbuf_"):
            return "SRAM clock buffers"
        if re.search(r"_clkbuf\d*$", name):
            return "small-clock buffers"
        if name.startswith("clkbuf_"):
            return "clock tree"
        if re.search(r"_delay\d+$", name) and name in clock_cells:
            return "clock delay buffers"
        if re.match(r"hold\d+$", name):
            return "hold repair"
        if re.match(r"(rebuffer|remap|split|clone)\d+$", name):
            return "setup repair, new cells"
        if re.match(r"(load_slew|wire|max_cap|max_length|fanout)\d+$", name):
            return "electrical repair"
        if TIE.match(cell):
            return "ties"
        if "$_" in name and SEQUENTIAL.match(cell):
            return "renamed registers"
        return "other added"

    steps = {name: step_of(name) for name in components}
    added = {name for name, step in steps.items()
             if step not in ("SRAMs", "synthesized, unchanged", "scan swap", "resized by repair", "taps", "fill")}

    # Where an added cell's output ends up, through other added cells
    def pin_kind(inst, pin):
        cell = master(inst)
        if cell.startswith("fakeram"):
            return "SRAM pins"
        if cell.startswith("ICG"):
            return "clock gates"
        if SEQUENTIAL.match(cell):
            return {"D": "register D", "SI": "scan SI", "SE": "scan SE", "CLK": "register clocks"}.get(pin, "register, other")
        return "other logic"

    ends = {}

    def ends_of(inst):
        if inst in ends:
            return ends[inst]
        ends[inst] = found = collections.Counter()
        for net in outputs[inst]:
            if any(member == "PIN" for member, _ in net_pins[net]):
                found[("ports", None)] += 1
            for sink, pin in sinks[net]:
                if sink in added and not TIE.match(master(sink)) and not SEQUENTIAL.match(master(sink)):
                    found.update(ends_of(sink))
                else:
                    found[(pin_kind(sink, pin), labels.get(sink))] += 1
        return found

    def unit_of(name):
        if name in added:
            votes = collections.Counter(label for (_, label), count in ends_of(name).items() for _ in range(count)
                                        if label is not None)
            if votes:
                return max(sorted(votes), key=lambda label: votes[label])
        return labels.get(name, (unit_picture.OTHER, None))

    def unit_text(label):
        unit, lane = label
        if unit == 1 and lane is not None:
            return f"g_lane[{lane}]"
        return unit_picture.UNITS[unit][0]

    # Units
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    units = {}
    for name, row in rows.items():
        if steps.get(name) in ("taps", "fill"):
            continue
        units[name] = unit_text(unit_of(name))
        total = by_unit[units[name]]
        total[0] += 1
        for index in range(4):
            total[index + 1] += row[index + 1]
    grand = [sum(v[i] for v in by_unit.values()) for i in range(5)]
    order = sorted(by_unit, key=lambda unit: -by_unit[unit][4])
    print("Power by unit, SRAMs at their Liberty power, mW and share of the whole")
    print(table(("unit", "cells", "internal", "%", "switching", "%", "leakage", "%", "total", "%"),
                [(unit, by_unit[unit][0],
                  *[x for i in range(1, 5) for x in (mw(by_unit[unit][i]), 100 * by_unit[unit][i] / grand[i])])
                 for unit in order] + [("total", grand[0], *[x for i in range(1, 5) for x in (mw(grand[i]), 100.0)])],
                {1: "{:,}", 2: "{:.3f}", 3: "{:.1f}", 4: "{:.3f}", 5: "{:.1f}", 6: "{:.4f}", 7: "{:.1f}",
                 8: "{:.3f}", 9: "{:.1f}"}))
    print()

    # Steps
    by_step = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    drives = collections.defaultdict(collections.Counter)
    for name, step in steps.items():
        cell = master(name)
        width, height = sizes.get(cell, (0.0, 0.0))
        row = rows[name]
        total = by_step[step]
        total[0] += 1
        total[1] += width * height
        for index in range(4):
            total[index + 2] += row[index + 1]
        if name in added:
            kinds = collections.Counter()
            for (kind, _), count in ends_of(name).items():
                kinds[kind] += count
            drives[step][kinds.most_common(1)[0][0] if kinds else "nothing"] += 1
    print("Cells by layout step, mW")
    names = list(STEPS) + ["taps", "fill"]
    print(table(("step", "cells", "area um2", "internal", "switching", "leakage", "total", "cells drive mostly"),
                [(step, *by_step[step][:2], *map(mw, by_step[step][2:]), ", ".join(f"{kind} {count}" for kind, count in drives[step].most_common(4)))
                 for step in names if by_step[step][0]],
                {1: "{:,}", 2: "{:.1f}", 3: "{:.3f}", 4: "{:.3f}", 5: "{:.4f}", 6: "{:.3f}"}))
    unknown = collections.Counter(re.sub(r"\d+", "N", name) for name, step in steps.items() if step == "other added")
    if unknown:
        print("  other added: " + ", ".join(f"{prefix} {count}" for prefix, count in unknown.most_common(6)))
    swapped = [name for name, step in steps.items() if step == "scan swap"]
    resized_after = sum(1 for name in swapped if synth[name].replace("DFFHQN", "SDFH") != master(name))
    print(f"  scan swap: {resized_after} of {len(swapped)} flops also changed drive or Vt afterwards")
    print()

    # Hold cells
    hold = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, step in steps.items():
        if step != "hold repair":
            continue
        kinds = collections.Counter()
        for (kind, _), count in ends_of(name).items():
            kinds[kind] += count
        if kinds and set(kinds) == {"scan SI"}:
            kind = "scan (ends at SI)"
        elif "scan SI" in kinds:
            kind = "mixed (SI and other pins)"
        else:
            kind = "functional (D and other pins)"
        width, height = sizes.get(master(name), (0.0, 0.0))
        total = hold[kind]
        total[0] += 1
        total[1] += width * height
        for index in range(4):
            total[index + 2] += rows[name][index + 1]
    print("Hold cells, mW")
    print(table(("kind", "cells", "area um2", "internal", "switching", "leakage", "total"),
                [(kind, *hold[kind][:2], *map(mw, hold[kind][2:])) for kind in sorted(hold)],
                {1: "{:,}", 2: "{:.1f}", 3: "{:.3f}", 4: "{:.3f}", 5: "{:.4f}", 6: "{:.3f}"}))
    print()

    # Wires
    wires = collections.defaultdict(lambda: [0, 0.0])
    clock_wire = 0.0
    for net, length in lengths.items():
        if net in clock_nets:
            key = "clock nets"
            clock_wire += length
        elif net in drivers:
            key = units.get(drivers[net][0]) or unit_text(unit_of(drivers[net][0]))
        else:
            key = "ports, undriven"
        wires[key][0] += 1
        wires[key][1] += length
    routed = sum(lengths.values())
    print("Routed wire by unit of the driver, um")
    print(table(("unit", "nets", "length", "%"),
                [(unit, *wires[unit], 100 * wires[unit][1] / routed) for unit in sorted(wires, key=lambda u: -wires[u][1])]
                + [("total", sum(v[0] for v in wires.values()), routed, 100.0)],
                {1: "{:,}", 2: "{:,.0f}", 3: "{:.1f}"}))
    compare("wire_length_um", routed, figures.get("wire_length_um"), WIRE_TOLERANCE, failures)
    print()

    # Cell types
    by_cell = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    for name, row in rows.items():
        total = by_cell[row[0]]
        total[0] += 1
        for index in range(4):
            total[index + 1] += row[index + 1]
    print("Largest consumers by cell type, mW")
    print(table(("cell", "cells", "internal", "switching", "leakage", "total", "% of all"),
                [(cell, by_cell[cell][0], *map(mw, by_cell[cell][1:]), 100 * by_cell[cell][4] / grand[4])
                 for cell in sorted(by_cell, key=lambda c: -by_cell[c][4])[:15]],
                {1: "{:,}", 2: "{:.3f}", 3: "{:.3f}", 4: "{:.4f}", 5: "{:.3f}", 6: "{:.1f}"}))
    print()

    # Drive and Vt of the standard cells
    flops = collections.Counter()
    flavours = collections.defaultdict(lambda: [0, 0.0, 0.0])
    for name, row in rows.items():
        cell = row[0]
        if steps.get(name) in ("taps", "fill") or cell.startswith("fakeram"):
            continue
        found = VT.search(cell)
        flavour = {"R": "RVT", "L": "LVT", "SL": "SLVT"}[found.group(1)] if found else "?"
        flavours[flavour][0] += 1
        flavours[flavour][1] += row[3]
        flavours[flavour][2] += row[4]
        if re.match(r"^(DFF|SDF)", cell):
            flops[re.sub(r"_ASAP7_75t_\w+$", "", cell) + " " + flavour] += 1
    print("Standard cells by Vt, mW")
    print(table(("Vt", "cells", "leakage", "total"), [(f, flavours[f][0], *map(mw, flavours[f][1:])) for f in sorted(flavours)],
                {1: "{:,}", 2: "{:.4f}", 3: "{:.3f}"}))
    print("  flops: " + ", ".join(f"{cell} {count}" for cell, count in flops.most_common()))
    print()

    # Other corners
    for item in args.corner:
        corner, _, path = item.partition("=")
        other = read_table(path, components)
        leak = collections.defaultdict(float)
        whole = [0.0] * 4
        for name, row in other.items():
            leak[group_of(name, row[0])] += row[3]
            for index in range(4):
                whole[index] += row[index + 1]
        print(f"Corner {corner} from {path}, mW")
        print(table(("group", "leakage"), [(g, mw(leak[g])) for g in GROUPS] + [("total", mw(whole[2]))], {1: "{:.4f}"}))
        print(f"  standard cells' leakage {mw(whole[2] - leak['macro']):.4f}, total power {mw(whole[3]) + fixed:.3f} "
              f"(internal {mw(whole[0]):.3f}, switching {mw(whole[1]):.3f}, SRAMs' fixed {fixed:g})")
        if corner == "TT":
            compare("leakage_power_mw, layout tool", mw(whole[2]), figures.get("leakage_power_mw"), TOLERANCE, failures)
            compare("power_mw, layout tool", mw(whole[3]) + fixed, figures.get("power_mw"), TOLERANCE, failures)
        print()

    if args.json:
        with open(args.json, "w") as handle:
            json.dump({"groups": {g: [mw(v) for v in by_group[g]] for g in GROUPS}, "fixed_sram_mw": fixed,
                       "standard_mw": standard, "units": {u: by_unit[u] for u in order},
                       "steps": {s: by_step[s] for s in by_step}, "hold": hold, "wires": wires}, handle, indent=1)

    for failure in failures:
        print(f"FAIL  power breakdown: {failure}")
    if failures:
        return 1
    print(f"PASS  power breakdown: groups, parts and wire length agree with {args.run}/report.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
