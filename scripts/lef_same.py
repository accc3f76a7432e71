#!/usr/bin/env python3
"""Compares two LEF abstracts of one block: the same pins, shapes and obstructions, in any order of blocks."""

import argparse
import collections
import re
import sys


def read_abstract(path):
    """Returns the lines outside pins and obstructions, and each pin's and the obstructions' lines."""
    outside = []
    blocks = {}
    name = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.rstrip()
            if text.startswith("#") or not text.strip():
                continue
            match = re.match(r"  PIN (\S+)$", text)
            if match and name is None:
                name = "PIN " + match.group(1)
                if name in blocks:
                    sys.exit(f"lef_same: {path}:{number}: {name} twice")
                blocks[name] = [text]
                continue
            if text == "  OBS" and name is None:
                name = "OBS"
                if name in blocks:
                    sys.exit(f"lef_same: {path}:{number}: OBS twice")
                blocks[name] = [text]
                continue
            if name is None:
                outside.append(text)
                continue
            blocks[name].append(text)
            if (name == "OBS" and text == "  END") or (name.startswith("PIN ") and text == "  END " + name[4:]):
                name = None
    if name is not None:
        sys.exit(f"lef_same: {path}: {name} has no END")
    if not any(key.startswith("PIN ") for key in blocks):
        sys.exit(f"lef_same: {path}: no pins read")
    return outside, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    options = parser.parse_args()

    first_outside, first = read_abstract(options.first)
    second_outside, second = read_abstract(options.second)
    differences = []
    if first_outside != second_outside:
        differences.append("the lines outside pins and obstructions")
    for key in sorted(set(first) | set(second)):
        if key not in first or key not in second:
            differences.append(f"{key} only in {options.first if key in first else options.second}")
        elif first[key] != second[key]:
            same_shapes = collections.Counter(first[key]) == collections.Counter(second[key])
            differences.append(f"{key}{' (its lines in another order)' if same_shapes else ''}")

    pins = sum(key.startswith("PIN ") for key in first)
    shapes = sum(line.strip().startswith("RECT") for lines in first.values() for line in lines)
    if differences:
        for difference in differences[:20]:
            print(f"FAIL  abstract differs: {difference}")
        if len(differences) > 20:
            print(f"FAIL  abstract differs in {len(differences) - 20} more blocks")
        return 1
    print(f"PASS  abstracts equal: {pins} pins and the obstructions, {shapes} shapes; "
          f"pin blocks {'in the same order' if list(first) == list(second) else 'in another order'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
