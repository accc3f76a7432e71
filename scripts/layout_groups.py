#!/usr/bin/env python3
"""Slack by path group, hold by mode and port slack of one layout of the speed
grade, from the tables of speed_timing.tcl."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from speed_record import (CELL_COLUMNS, GROUPS, HOLD_COLUMNS, PORT_COLUMNS, SETUP_COLUMNS,  # noqa: E402
                          SUMMARY_COLUMNS, BadInput, group_of, read_table, sdc_share, table)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the tables")
    parser.add_argument("--run", required=True, help="tag of the tables")
    parser.add_argument("--sdc", required=True, help="functional SDC of the grade")
    parser.add_argument("--limit", type=float, required=True, help="setup limit the tables were written with, ps")
    parser.add_argument("--out", help="copy of the printout")
    args = parser.parse_args()

    def path(kind):
        return os.path.join(args.dir, f"{kind}_{args.run}.tsv")

    try:
        setup = read_table(path("setup_ss"), SETUP_COLUMNS)
        cells = read_table(path("setup_cells"), CELL_COLUMNS)
        hold = read_table(path("hold_ff"), HOLD_COLUMNS)
        ports = read_table(path("ports"), PORT_COLUMNS)
        summary = {row["scene"]: row for row in read_table(path("summary"), SUMMARY_COLUMNS)}
        share = sdc_share(args.sdc)
    except BadInput as error:
        print(f"FAIL  layout groups: {error}")
        return 1
    for scene in ("ss", "ff", "shift_ss", "shift_ff"):
        if scene not in summary:
            print(f"FAIL  layout groups: no scene {scene} in the summary")
            return 1
    if not ports:
        print("FAIL  layout groups: no port rows")
        return 1
    masters = {row["cell"]: row["master"] for row in cells}
    out = []

    out.append(f"Setup at SS, functional mode: worst {summary['ss']['setup_wns']:+.1f} ps, "
               f"TNS {summary['ss']['setup_tns']:.1f} ps; shift {summary['shift_ss']['setup_wns']:+.1f} ps")
    out.append(f"Hold at FF: func {summary['ff']['hold_wns']:+.1f} ps, shift {summary['shift_ff']['hold_wns']:+.1f} ps")
    out.append("")

    grouped = {name: [] for name in GROUPS}
    for row in setup:
        grouped[group_of(row, masters)].append(row)
    out.append(f"Setup endpoints under {args.limit:g} ps at SS by group")
    out.append("")
    rows = []
    for name in GROUPS:
        members = grouped[name]
        if not members:
            rows.append([name, 0, "-", "-", "-", "-"])
            continue
        worst = min(members, key=lambda row: row["slack"])
        rows.append([name, len(members), f"{worst['slack']:+.1f}", f"{worst['depth']:.0f}",
                     f"{worst['cell_delay'] + worst['launch_delay']:.0f} / {worst['wire_delay']:.0f}",
                     f"{worst['start']} -> {worst['end']}"])
    table(["group", "count", "worst (ps)", "depth", "cells / wire (ps)", "worst path"], rows, out)
    out.append("")

    out.append("Hold at FF under the tables' limit, scan hops apart")
    out.append("")
    rows = []
    for mode in ("func", "shift"):
        for kind, flag in (("scan hop", "yes"), ("functional", "no")):
            members = [row for row in hold if row["mode"] == mode and row["scan_hop"] == flag]
            worst = min(members, key=lambda row: row["slack"]) if members else None
            rows.append([mode, kind, len(members), f"{worst['slack']:+.1f}" if worst else "-",
                         f"{worst['start']} -> {worst['end']}" if worst else "-"])
    table(["mode", "kind", "endpoints", "worst (ps)", "worst path"], rows, out)
    out.append("")

    out.append(f"Ports at SS (setup) and FF (hold); the result port's share is {share['period'] - share['budget'] - share['uncertainty']:g} ps")
    out.append("")
    rows = []
    for label, test in (("m_axis_* outputs", lambda r: r["port"].startswith("m_axis_") and r["direction"] == "output"),
                        ("m_axis_tready", lambda r: r["port"] == "m_axis_tready"),
                        ("s_axis_* inputs", lambda r: r["port"].startswith("s_axis_") and r["direction"] == "input"),
                        ("s_axis_tready", lambda r: r["port"] == "s_axis_tready"),
                        ("s_axil_*, irq", lambda r: r["port"].startswith("s_axil_") or r["port"] == "irq")):
        members = [row for row in ports if test(row)]
        if not members:
            print(f"FAIL  layout groups: no port rows for {label}")
            return 1
        timed = [row for row in members if row["setup_slack"] is not None]
        held = [row["hold_slack"] for row in members if row["hold_slack"] is not None]
        if not timed or not held:
            print(f"FAIL  layout groups: no timed path at {label}")
            return 1
        worst = min(timed, key=lambda row: row["setup_slack"])
        rows.append([label, f"{len(timed)} of {len(members)}", f"{worst['setup_slack']:+.1f}", worst["port"],
                     f"{min(held):+.1f}"])
    table(["ports", "timed", "worst setup (ps)", "worst port", "worst hold (ps)"], rows, out)

    text = "\n".join(out)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
