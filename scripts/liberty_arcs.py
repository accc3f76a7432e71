#!/usr/bin/env python3
"""Timing arcs and pin loads that differ between two Liberty views of one block."""

import argparse
import re
import sys


def read_view(path):
    """Returns {(pin, related pin, timing type, n, table): [values]} and {pin: capacitance}."""
    arcs = {}
    loads = {}
    pin = None
    timing = None
    table = None
    count = {}
    values = None
    depth = 0
    pin_depth = timing_depth = None
    with open(path) as view:
        for number, line in enumerate(view, 1):
            text = line.strip()
            match = re.match(r'pin\("?([^")]+)"?\)\s*\{', text)
            if match:
                pin = match.group(1)
                pin_depth = depth
            elif pin and re.match(r'timing\(\)\s*\{', text):
                timing = {"related": "", "type": "combinational"}
                timing_depth = depth
            elif timing is not None:
                match = re.match(r'related_pin\s*:\s*"([^"]+)"', text)
                if match:
                    timing["related"] = match.group(1)
                match = re.match(r'timing_type\s*:\s*(\w+)', text)
                if match:
                    timing["type"] = match.group(1)
                match = re.match(r'(\w+)\(\w*\)\s*\{', text)
                if match:
                    table = match.group(1)
                    values = []
            if pin and timing is None:
                match = re.match(r'capacitance\s*:\s*([-\d.eE+]+)', text)
                if match:
                    loads[pin] = float(match.group(1))
            if values is not None and "values" in text or (values is not None and values and text.startswith('"')):
                numbers = re.findall(r'-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?', text.replace("values", ""))
                values.extend(float(x) for x in numbers)
            depth += text.count("{") - text.count("}")
            if table and depth <= timing_depth + 1 and "}" in text:
                key_base = (pin, timing["related"], timing["type"])
                key = key_base + (count.get(key_base, 0), table)
                if key in arcs:
                    sys.exit(f"liberty_arcs: {path}:{number}: table {table} twice in one timing group")
                arcs[key] = values
                table = None
                values = None
            if timing is not None and depth <= timing_depth:
                key_base = (pin, timing["related"], timing["type"])
                count[key_base] = count.get(key_base, 0) + 1
                timing = None
            if pin and depth <= pin_depth:
                pin = None
    if depth != 0:
        sys.exit(f"liberty_arcs: {path}: unbalanced braces")
    if not arcs:
        sys.exit(f"liberty_arcs: {path}: no timing arcs read")
    return arcs, loads


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--ps", type=float, default=0.5, help="smallest change listed, in ps")
    parser.add_argument("--ff", type=float, default=0.01, help="smallest load change listed, in fF")
    options = parser.parse_args()

    before, before_loads = read_view(options.before)
    after, after_loads = read_view(options.after)
    status = 0
    for key in sorted(set(before) ^ set(after)):
        print(f"arc only in {'the first' if key in before else 'the second'} view: {' '.join(map(str, key))}")
        status = 1
    for pin in sorted(set(before_loads) ^ set(after_loads)):
        print(f"pin only in {'the first' if pin in before_loads else 'the second'} view: {pin}")
        status = 1

    moved = []
    largest = 0.0
    for key in sorted(set(before) & set(after)):
        old, new = before[key], after[key]
        if len(old) != len(new):
            print(f"table size differs: {' '.join(map(str, key))}")
            status = 1
            continue
        if not old:
            continue
        change = max((b - a for a, b in zip(old, new)), key=abs)
        largest = max(largest, abs(change))
        if abs(change) >= options.ps:
            moved.append((key, change))
    for key, change in moved:
        pin, related, kind, number, table = key
        print(f"{pin:24} {related:10} {kind:16} {table:18} {change:+8.2f} ps")
    for pin in sorted(set(before_loads) & set(after_loads)):
        change = after_loads[pin] - before_loads[pin]
        if abs(change) >= options.ff:
            print(f"{pin:24} load {change:+.4f} fF")
    print(f"{len(moved)} of {len(set(before) & set(after))} tables moved by {options.ps} ps or more; "
          f"largest change {largest:.2f} ps")
    return status


if __name__ == "__main__":
    sys.exit(main())
