#!/usr/bin/env python3
"""Port slacks of the views in a wrapper against the sign-off's own timing."""

import argparse
import csv
import os
import sys

from check_views import Unreadable, budget_ports, netlist_ports

CORNERS = (("SS", "ss"), ("FF", "ff"))
CHECKS = (("input", "max", "in setup"), ("input", "min", "in hold"),
          ("output", "max", "out setup"), ("output", "min", "out hold"))


def view_slacks(path):
    """{(port, side): (slack, arrival, required)} of the wrapper's run, in ps"""
    found = {}
    try:
        with open(path) as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["slack"] != "-":
                    found[(row["port"], row["side"])] = tuple(float(row[key]) for key in ("slack", "arrival", "required"))
    except (OSError, KeyError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not found:
        raise Unreadable(f"no slack in {path}")
    return found


def signoff_slacks(path, ports):
    """{(port, side): worst slack in ps} from the sign-off's endpoint table"""
    found = {}
    try:
        with open(path) as handle:
            for line in handle:
                words = line.rstrip("\n").split("\t")
                if words[0] != "slack":
                    continue
                side, _, is_port, slack, endpoint, start = words[1:7]
                port = endpoint if is_port == "1" else start
                if port not in ports:
                    continue
                value = float(slack) * 1000.0
                if (port, side) not in found or value < found[(port, side)]:
                    found[(port, side)] = value
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if not found:
        raise Unreadable(f"no port slack in {path}")
    return found


def table(header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(f"{cell:{width}}" for cell, width in zip(header, widths)), border]
    lines += ["  ".join(f"{cell:{width}}" for cell, width in zip(row, widths)) for row in rows]
    lines.append(border)
    return "\n".join(line.rstrip() for line in lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the wrapper's runs")
    parser.add_argument("--signoff", required=True, help="the sign-off's timing folder of the mode")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--manifest", help="the hand-off's manifest, for the commit of the views")
    parser.add_argument("--worst", type=int, default=2, help="ports shown for each check and corner")
    args = parser.parse_args()

    try:
        ports, _ = netlist_ports(args.netlist, args.module)
        budgets = budget_ports(args.sdc, ports)
        results = {}
        for corner, tag in CORNERS:
            results[corner] = (view_slacks(os.path.join(args.views, f"ports_{tag}.tsv")),
                               signoff_slacks(os.path.join(args.signoff, corner, "sta.tsv"), budgets))
    except Unreadable as error:
        print(f"views report: {error}")
        return 2

    checkout = "unknown"
    if args.manifest:
        try:
            with open(args.manifest) as handle:
                checkout = next((line.split(None, 1)[1].strip() for line in handle if line.startswith("checkout")), checkout)
        except OSError:
            pass
    print(f"Views of {checkout}")
    print(f"Sign-off timing from {args.signoff}")
    print()

    worst_rows, summary_rows = [], []
    for corner, _ in CORNERS:
        view, signoff = results[corner]
        for kind, side, label in CHECKS:
            pairs = []
            for port, (port_kind, clock, delays) in budgets.items():
                if port_kind != kind or (port, side) not in view or (port, side) not in signoff:
                    continue
                pairs.append((signoff[(port, side)], port, view[(port, side)], delays[side]))
            budgeted = sum(1 for port, entry in budgets.items() if entry[0] == kind)
            if not pairs:
                summary_rows.append([corner, label, f"0 of {budgeted}", "-", "-", "-"])
                continue
            pairs.sort()
            for signoff_slack, port, (slack, arrival, required), delay in pairs[:args.worst]:
                delivered = f"{arrival:.1f} / {required:.1f}" if kind == "output" else ""
                worst_rows.append([corner, label, port, f"{delay:g}", delivered, f"{signoff_slack:+.1f}",
                                   f"{slack:+.1f}", f"{slack - signoff_slack:+.1f}"])
            differences = [view_slack[0] - signoff_slack for signoff_slack, _, view_slack, _ in pairs]
            summary_rows.append([corner, label, f"{len(pairs)} of {budgeted}",
                                 f"{min(differences):+.1f}", f"{sum(differences) / len(differences):+.1f}",
                                 f"{max(differences):+.1f}"])

    print("Worst ports (ps). The output's clock-to-output is the view's arrival at the")
    print("port against the latest (setup) or earliest (hold) time the budget allows.")
    print()
    print(table(["corner", "check", "port", "budget", "c2o / limit", "sign-off", "view", "difference"], worst_rows))
    print()
    print("Every compared port: view slack less sign-off slack (ps)")
    print()
    print(table(["corner", "check", "ports", "least", "mean", "most"], summary_rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
