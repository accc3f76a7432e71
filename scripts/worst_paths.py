#!/usr/bin/env python3
"""Worst paths of a sign-off timing report, with the units they start and end in."""

import argparse
import re
import sys


def unit(name):
    if "(" in name:
        return "port"
    return name.split(".")[0]


def paths(text):
    found = []
    start = end = None
    for line in text.splitlines():
        match = re.match(r"Startpoint: (.*)", line)
        if match:
            start = match.group(1).strip()
            continue
        match = re.match(r"Endpoint: (.*)", line)
        if match:
            end = match.group(1).strip()
            continue
        match = re.match(r"\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if start is None or end is None:
                sys.exit(f"worst paths: a slack line without its start or end point: {line.strip()}")
            found.append((float(match.group(1)), start, end))
            start = end = None
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="setup.rpt or hold.rpt of one mode and corner")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()
    with open(args.report) as handle:
        found = sorted(paths(handle.read()))
    if len(found) < args.count:
        sys.exit(f"worst paths: {args.report} holds {len(found)} paths, fewer than {args.count}")
    for slack, start, end in found[: args.count]:
        print(f"{slack * 1000:+7.1f} ps  {unit(start):>14} -> {unit(end):<14} {start}  ->  {end}")


if __name__ == "__main__":
    main()
