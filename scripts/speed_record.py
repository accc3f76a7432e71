#!/usr/bin/env python3
"""Failing paths of a layout timed at a faster speed grade, by path group."""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from vt_breakdown import FLAVOURS, PHYSICAL, cells_of_def  # noqa: E402

SETUP_COLUMNS = ["slack", "arrival", "required", "start", "end", "end_pin", "start_unit", "end_unit", "start_clock",
                 "end_clock", "depth", "buffers", "launch_delay", "cell_delay", "wire_delay", "launch_latency",
                 "capture_latency", "slvt", "lvt", "rvt", "cells"]
CELL_COLUMNS = ["cell", "master", "flavour", "paths", "worst_slack"]
HOLD_COLUMNS = ["mode", "slack", "start", "end", "end_pin", "start_unit", "end_unit", "scan_hop", "depth", "cell_delay",
                "wire_delay", "launch_latency", "capture_latency", "launch_master"]
PORT_COLUMNS = ["port", "direction", "setup_slack", "arrival", "register", "hold_slack"]
SWAP_COLUMNS = ["start_unit", "end_unit", "end", "before", "lvt_swapped", "after_lvt", "rvt_swapped", "after_all",
                "launch_hold_ff_before", "launch_hold_ff_after", "launch_hold_shift_before", "launch_hold_shift_after"]
SRAM_COLUMNS = ["sram", "side", "slack", "other", "depth"]
VT_COLUMNS = ["flavour", "count"]
SUMMARY_COLUMNS = ["scene", "setup_wns", "setup_tns", "hold_wns", "hold_tns"]
NUMBERS = {"count", "slack", "arrival", "required", "depth", "buffers", "launch_delay", "cell_delay", "wire_delay",
           "launch_latency", "capture_latency", "slvt", "lvt", "rvt", "paths", "worst_slack", "before", "lvt_swapped",
           "after_lvt", "rvt_swapped", "after_all", "launch_hold_ff_before", "launch_hold_ff_after",
           "launch_hold_shift_before", "launch_hold_shift_after", "setup_slack", "hold_slack", "setup_wns", "setup_tns", "hold_wns", "hold_tns"}

GROUPS = ["u_search to u_out", "inside a lane", "SRAM to lanes and interpolators", "turnaround loop",
          "clock gate enables", "ports", "other"]
# Units of the per-vector decision loop: running best, scheduler, lane feed,
# window address registers and interpolators
LOOP_UNITS = {"u_search", "u_best", "u_feed", "u_win_fwd", "u_win_bwd", "u_interp_fwd", "u_interp_bwd"}

# Figures of the sign-off run of release 1.4 (signoff-10), in ps
SIGNOFF_SETUP = 16.6
SIGNOFF_HOLD = 8.7


class BadInput(Exception):
    pass


def read_table(path, columns):
    """Rows of a TSV of speed_timing.tcl as dicts. The file must end in its
    count line and every row must have every column."""
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise BadInput(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise BadInput(f"{path} is empty")
    if lines[0].split("\t") != columns:
        raise BadInput(f"{path} does not start with the header {' '.join(columns)}")
    has_count = columns != SUMMARY_COLUMNS
    body = lines[1:]
    if has_count:
        match = re.fullmatch(r"end\t(\d+)", body[-1]) if body else None
        if not match:
            raise BadInput(f"{path} lacks its closing count line, so it was cut off")
        body = body[:-1]
        if int(match.group(1)) != len(body):
            raise BadInput(f"{path} counts {match.group(1)} rows and holds {len(body)}")
    rows = []
    for number, line in enumerate(body, 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise BadInput(f"{path} line {number}: {len(fields)} fields, wanted {len(columns)}")
        row = dict(zip(columns, fields))
        for key in NUMBERS & set(columns):
            if row[key] == "-":
                row[key] = None
                continue
            try:
                row[key] = float(row[key])
            except ValueError:
                raise BadInput(f"{path} line {number}: {key} is not a number: {row[key]}")
        rows.append(row)
    return rows


def is_lane(unit):
    return unit.startswith("g_lane[")


def group_of(row, masters):
    start, end = row["start_unit"], row["end_unit"]
    launch = row["cells"].split(",")[0] if row["cells"] else ""
    if start == "port" or end == "port":
        return "ports"
    if row["end_pin"] == "ENA":
        return "clock gate enables"
    if masters.get(launch, "").startswith("fakeram"):
        return "SRAM to lanes and interpolators"
    if start in ("u_search", "u_best") and end == "u_out":
        return "u_search to u_out"
    if is_lane(start) and start == end:
        return "inside a lane"
    loop_or_lane = LOOP_UNITS | {start if is_lane(start) else None, end if is_lane(end) else None}
    if (start in LOOP_UNITS or end in LOOP_UNITS) and start in loop_or_lane and end in loop_or_lane:
        return "turnaround loop"
    return "other"


def register(name):
    """Register name without indexes and the synthesis suffix, lanes as one"""
    name = re.sub(r"\$.*", "", name)
    name = re.sub(r"^g_lane\[\d+\]", "g_lane[*]", name)
    return re.sub(r"(?<!^g_lane)\[\d+\]", "[]", name).replace("g_lane[]", "g_lane[*]")


def unit_pair(row):
    def plain(unit):
        return re.sub(r"\[\d+\]$", "[*]", unit)
    return f"{plain(row['start_unit'])} -> {plain(row['end_unit'])}"


def table(headers, rows, out):
    widths = [max(len(str(item)) for item in column) for column in zip(headers, *rows)] if rows else \
        [len(header) for header in headers]
    line = "  ".join("=" * width for width in widths)
    out.append(line)
    out.append("  ".join(f"{header:<{width}}" for header, width in zip(headers, widths)).rstrip())
    out.append(line)
    for row in rows:
        out.append("  ".join(f"{str(item):<{width}}" for item, width in zip(row, widths)).rstrip())
    out.append(line)
    out.append("")


def mix(cells, masters):
    counts = {"SLVT": 0, "LVT": 0, "RVT": 0}
    for cell in cells:
        for name, suffix in FLAVOURS:
            if masters.get(cell, "").endswith(suffix):
                counts[name] += 1
                break
    return counts


def sdc_share(path):
    """Period, output budget of the result port and setup uncertainty of an
    SDC written like the grade's."""
    with open(path) as handle:
        text = handle.read()
    found = {}
    for key, pattern in (("period", r"^set core_period ([0-9.]+)"),
                         ("budget", r"^set_output_delay \S+ -max ([0-9.]+) \$result_out"),
                         ("uncertainty", r"^set_clock_uncertainty -setup ([0-9.]+) \[all_clocks\]")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise BadInput(f"{path} has no line matching {pattern}")
        found[key] = float(match.group(1))
    return found


def design_vt(def_path):
    try:
        with open(def_path) as handle:
            cells = cells_of_def(handle.read())
    except OSError as error:
        raise BadInput(f"cannot read {def_path}: {error}")
    counts = {name: 0 for name, _ in FLAVOURS}
    for _, master in cells:
        if PHYSICAL.match(master):
            continue
        for name, suffix in FLAVOURS:
            if master.endswith(suffix):
                counts[name] += 1
                break
    if not sum(counts.values()):
        raise BadInput(f"no standard cells in {def_path}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the TSV files")
    parser.add_argument("--run", default="fast", help="tag of the TSV files at the grade's periods")
    parser.add_argument("--base", default="base", help="tag of the TSV files at release 1.4's periods")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the timed database")
    parser.add_argument("--sdc", required=True, help="functional SDC of the grade")
    parser.add_argument("--slvt-max", type=float, default=32.0)
    parser.add_argument("--rvt-min", type=float, default=30.0)
    parser.add_argument("--out", help="copy of the printout")
    args = parser.parse_args()

    def path(kind, tag):
        return os.path.join(args.dir, f"{kind}_{tag}.tsv")

    try:
        setup = read_table(path("setup_ss", args.run), SETUP_COLUMNS)
        cells = read_table(path("setup_cells", args.run), CELL_COLUMNS)
        hold = read_table(path("hold_ff", args.run), HOLD_COLUMNS)
        ports = read_table(path("ports", args.run), PORT_COLUMNS)
        swaps = read_table(path("swap_ss", args.run), SWAP_COLUMNS)
        srams = read_table(path("sram", args.run), SRAM_COLUMNS)
        slvt_setup = read_table(path("setup_ss", args.run + "_slvt"), SETUP_COLUMNS)
        slvt_summary = read_table(path("summary", args.run + "_slvt"), SUMMARY_COLUMNS)
        slvt_vt = {row["flavour"]: row["count"] for row in read_table(path("vt", args.run + "_slvt"), VT_COLUMNS)}
        summary = read_table(path("summary", args.run), SUMMARY_COLUMNS)
        base_summary = read_table(path("summary", args.base), SUMMARY_COLUMNS)
        base_hold = read_table(path("hold_ff", args.base), HOLD_COLUMNS)
        share = sdc_share(args.sdc)
        design = design_vt(args.def_path)
    except BadInput as error:
        print(f"FAIL  speed record: {error}")
        return 1
    if not ports:
        print("FAIL  speed record: no port rows")
        return 1
    masters = {row["cell"]: row["master"] for row in cells}
    out = []

    # Scenes, at 1.4's periods and at the grade's
    scenes = {row["scene"]: row for row in summary}
    base = {row["scene"]: row for row in base_summary}
    for needed in ("ss", "ff", "shift_ss", "shift_ff"):
        if needed not in scenes or needed not in base:
            print(f"FAIL  speed record: no scene {needed} in the summaries")
            return 1
    base_setup = min(base["ss"]["setup_wns"], base["shift_ss"]["setup_wns"])
    base_hold_wns = min(base["ff"]["hold_wns"], base["shift_ff"]["hold_wns"])
    out.append("Worst slack over both modes (ps)")
    out.append("")
    table(["periods", "setup SS", "TNS SS", "hold FF", "hold TNS FF"],
          [["1.4 (sign-off signoff-10)", f"{SIGNOFF_SETUP:+.1f}", "0", f"{SIGNOFF_HOLD:+.1f}", "0"],
           ["1.4 (this extraction)", f"{base_setup:+.1f}", f"{base['ss']['setup_tns']:.1f}", f"{base_hold_wns:+.1f}",
            f"{base['ff']['hold_tns'] + base['shift_ff']['hold_tns']:.1f}"],
           [f"2.0 ({share['period']:g} ps)", f"{min(scenes['ss']['setup_wns'], scenes['shift_ss']['setup_wns']):+.1f}",
            f"{scenes['ss']['setup_tns']:.1f}", f"{min(scenes['ff']['hold_wns'], scenes['shift_ff']['hold_wns']):+.1f}",
            f"{scenes['ff']['hold_tns'] + scenes['shift_ff']['hold_tns']:.1f}"]], out)
    out.append(f"baseline against sign-off: setup {base_setup - SIGNOFF_SETUP:+.1f} ps, "
               f"hold {base_hold_wns - SIGNOFF_HOLD:+.1f} ps")
    out.append("")

    # Path groups
    grouped = {name: [] for name in GROUPS}
    for row in setup:
        grouped[group_of(row, masters)].append(row)
    out.append(f"Failing setup endpoints at SS, functional mode: {len(setup)}")
    out.append("")
    rows = []
    for name in GROUPS:
        members = grouped[name]
        if not members:
            rows.append([name, 0, "-", "-", "-", "-", "-", "-", "-", "-", "-"])
            continue
        worst = min(members, key=lambda row: row["slack"])
        depths = [row["depth"] for row in members]
        wire = sum(row["wire_delay"] for row in members)
        logic = sum(row["cell_delay"] + row["launch_delay"] for row in members)
        rows.append([name, len(members), f"{worst['slack']:.1f}", f"{sum(row['slack'] for row in members):.1f}",
                     f"{sum(depths) / len(depths):.1f} / {max(depths):.0f}",
                     f"{logic / len(members):.0f} / {wire / len(members):.1f}",
                     f"{worst['launch_delay']:.0f} + {worst['cell_delay']:.0f} / {worst['wire_delay']:.0f}",
                     f"{worst['cell_delay'] / max(worst['depth'], 1):.0f}",
                     f"{100.0 * wire / (wire + logic):.1f}%",
                     "-" if worst["start_unit"] == "port" else
                     f"{worst['capture_latency'] - worst['launch_latency']:+.0f}",
                     " ".join(f"{key} {value}" for key, value in
                              mix({cell for row in members for cell in row["cells"].split(",")}, masters).items())])
    table(["group", "count", "WNS", "TNS", "depth mean / max", "mean cells / wire", "worst: launch + cells / wire",
           "per cell",
           "wire share", "worst skew", "Vt of cells on its paths"], rows, out)

    out.append(f"Every failing path in SLVT: {slvt_vt.get('swapped', 0):.0f} cells swapped, no sizing, "
               "no hold repair")
    out.append("")
    after = {name: [] for name in GROUPS}
    for row in slvt_setup:
        after[group_of(row, masters)].append(row)
    slvt_scenes = {row["scene"]: row for row in slvt_summary}
    if "ss" not in slvt_scenes or "ff" not in slvt_scenes or "shift_ff" not in slvt_scenes:
        print("FAIL  speed record: the summary after the swaps lacks a scene")
        return 1
    rows = []
    for name in GROUPS:
        members = after[name]
        rows.append([name, len(grouped[name]), len(members),
                     "-" if not members else f"{min(row['slack'] for row in members):.1f}",
                     "-" if not members else f"{sum(row['slack'] for row in members):.1f}"])
    rows.append(["all", len(setup), len(slvt_setup), f"{slvt_scenes['ss']['setup_wns']:.1f}",
                 f"{slvt_scenes['ss']['setup_tns']:.1f}"])
    table(["group", "failing before", "failing after", "WNS after", "TNS after"], rows, out)
    out.append(f"hold at FF after the swaps: func {slvt_scenes['ff']['hold_wns']:+.1f} ps, "
               f"shift {slvt_scenes['shift_ff']['hold_wns']:+.1f} ps")
    out.append("")

    out.append("Register pairs within each group, eight worst")
    out.append("")
    rows = []
    for name in GROUPS:
        pairs = {}
        for row in grouped[name]:
            pairs.setdefault(f"{register(row['start'])} -> {register(row['end'])}", []).append(row)
        ranked = sorted(pairs.items(), key=lambda item: min(row["slack"] for row in item[1]))
        for pair, members in ranked[:8]:
            rows.append([name, pair, len(members), f"{min(row['slack'] for row in members):.1f}",
                         f"{sum(row['depth'] for row in members) / len(members):.1f}"])
    table(["group", "registers", "count", "WNS", "mean depth"], rows, out)

    out.append("Worst setup path out of and into each SRAM at SS")
    out.append("")
    table(["SRAM", "side", "slack", "other end", "depth"],
          [[row["sram"], row["side"], "-" if row["slack"] is None else f"{row['slack']:+.1f}", row["other"],
            "-" if row["depth"] is None else f"{row['depth']:.0f}"] for row in srams], out)

    out.append("Unit pairs within each group")
    out.append("")
    rows = []
    for name in GROUPS:
        pairs = {}
        for row in grouped[name]:
            pairs.setdefault(unit_pair(row), []).append(row)
        for pair, members in sorted(pairs.items(), key=lambda item: min(row["slack"] for row in item[1])):
            rows.append([name, pair, len(members), f"{min(row['slack'] for row in members):.1f}",
                         f"{sum(row['slack'] for row in members):.1f}",
                         f"{sum(row['depth'] for row in members) / len(members):.1f}"])
    table(["group", "units", "count", "WNS", "TNS", "mean depth"], rows, out)

    out.append("Ten worst endpoints")
    out.append("")
    rows = []
    for row in setup[:10]:
        rows.append([f"{row['slack']:.1f}", group_of(row, masters), row["start"], row["end"], f"{row['depth']:.0f}",
                     f"{row['cell_delay'] + row['launch_delay']:.0f} / {row['wire_delay']:.0f}"])
    table(["slack", "group", "startpoint", "endpoint", "depth", "cells / wire"], rows, out)

    # Hold at FF
    def hold_rows(rows_in, label):
        result = []
        for mode in ("func", "shift"):
            for hop, hop_label in (("yes", "scan hop (SI)"), ("no", "functional")):
                members = [row for row in rows_in if row["mode"] == mode and row["scan_hop"] == hop]
                worst = min((row["slack"] for row in members), default=None)
                result.append([label, mode, hop_label, len(members),
                               sum(1 for row in members if row["slack"] < 0),
                               "-" if worst is None else f"{worst:+.1f}"])
        return result
    out.append("Hold endpoints under +15 ps at FF")
    out.append("")
    table(["periods", "mode", "kind", "under +15 ps", "negative", "worst"],
          hold_rows(base_hold, "1.4") + hold_rows(hold, "2.0"), out)
    rows = []
    for mode in ("func", "shift"):
        for row in [row for row in hold if row["mode"] == mode][:3]:
            rows.append([mode, f"{row['slack']:+.1f}", row["start"], row["end"], row["end_pin"],
                         f"{row['capture_latency'] - row['launch_latency']:+.0f}"])
    table(["mode", "slack", "startpoint", "endpoint", "pin", "skew"], rows, out)

    # Ports
    out.append(f"Port slacks, functional mode (m_axis_* share {share['period']:g} - {share['budget']:g} - "
               f"{share['uncertainty']:g} = {share['period'] - share['budget'] - share['uncertainty']:g} ps)")
    out.append("")
    rows = []
    for prefix, direction in (("m_axis_", "output"), ("m_axis_", "input"), ("s_axis_", "input"),
                              ("s_axis_", "output"), ("s_axil_", "input"), ("s_axil_", "output")):
        members = [row for row in ports if row["port"].startswith(prefix) and row["direction"] == direction]
        timed = [row for row in members if row["setup_slack"] is not None]
        if not members:
            continue
        worst = min(timed, key=lambda row: row["setup_slack"]) if timed else None
        holds = [row["hold_slack"] for row in members if row["hold_slack"] is not None]
        rows.append([f"{prefix}* {direction}s", len(members), sum(1 for row in timed if row["setup_slack"] < 0),
                     "-" if worst is None else f"{worst['setup_slack']:+.1f}",
                     "-" if worst is None else worst["port"], "-" if not holds else f"{min(holds):+.1f}"])
    table(["ports", "count", "failing", "worst setup SS", "worst port", "worst hold FF"], rows, out)

    # Threshold swaps
    out.append("Worst path of each unit pair with its cells swapped to SLVT (setup at SS, hold at FF in ps)")
    out.append("")
    rows = []
    for row in swaps:
        def show(value):
            return "-" if value is None else f"{value:+.1f}"
        rows.append([f"{row['start_unit']} -> {row['end_unit']}", show(row["before"]),
                     f"{row['lvt_swapped']:.0f}: {show(row['after_lvt'])}",
                     f"+{row['rvt_swapped']:.0f}: {show(row['after_all'])}",
                     f"{show(row['launch_hold_ff_before'])} -> {show(row['launch_hold_ff_after'])}",
                     f"{show(row['launch_hold_shift_before'])} -> {show(row['launch_hold_shift_after'])}"])
    table(["units", "before", "LVT swapped", "RVT too", "launch hold func", "launch hold shift"], rows, out)

    # Vt headroom
    total = sum(design.values())
    slvt_room = math.floor(args.slvt_max / 100.0 * total) - design["SLVT"]
    rvt_room = design["RVT"] - math.ceil(args.rvt_min / 100.0 * total)
    failing = mix(masters, masters)
    out.append("Vt of the standard cells (fill, decap and taps left out)")
    out.append("")
    table(["", "SLVT", "LVT", "RVT", "total"],
          [["design"] + [f"{design[name]} ({100.0 * design[name] / total:.1f}%)" for name in ("SLVT", "LVT", "RVT")]
           + [total],
           ["on failing paths"] + [failing[name] for name in ("SLVT", "LVT", "RVT")] + [sum(failing.values())]], out)
    swapped_total = sum(slvt_vt.get(name, 0) for name in ("SLVT", "LVT", "RVT"))
    if not swapped_total:
        print("FAIL  speed record: no cells counted after the swaps")
        return 1
    out.append(f"after every failing path in SLVT: SLVT {100.0 * slvt_vt.get('SLVT', 0) / swapped_total:.1f}%, "
               f"LVT {100.0 * slvt_vt.get('LVT', 0) / swapped_total:.1f}%, "
               f"RVT {100.0 * slvt_vt.get('RVT', 0) / swapped_total:.1f}% of {swapped_total:.0f} cells")
    out.append(f"SLVT cap {args.slvt_max:g}%: {slvt_room} more cells may become SLVT; "
               f"{failing['LVT'] + failing['RVT']} cells on failing paths are not SLVT")
    out.append(f"RVT floor {args.rvt_min:g}%: {rvt_room} RVT cells may leave RVT; "
               f"{failing['RVT']} RVT cells on failing paths, "
               f"{max(0, failing['RVT'] - rvt_room)} of them must keep RVT")
    out.append("")

    text = "\n".join(out)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
