#!/usr/bin/env python3
"""Copy of a LEF abstract without the obstructions of some layers, and the count of their shapes."""

import argparse
import collections
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("--drop", nargs="+", required=True, help="layers whose obstructions are left out")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    counts = collections.Counter()
    in_obs = False
    layer = None
    kept = []
    with open(args.lef) as handle:
        for line in handle:
            text = line.rstrip()
            if text == "  OBS":
                in_obs = True
            elif in_obs and text == "  END":
                in_obs = False
                layer = None
            elif in_obs and text.strip().startswith("LAYER "):
                layer = text.split()[1]
                if layer in args.drop:
                    continue
            elif in_obs and layer in args.drop:
                if text.strip().startswith("RECT"):
                    counts[layer] += 1
                    continue
                print(f"FAIL  {args.lef}: unread line in the {layer} obstructions: {text.strip()}")
                return 1
            kept.append(line)
    with open(args.out, "w") as out:
        out.writelines(kept)
    for name in args.drop:
        print(f"{args.lef}: {counts[name]} {name} obstruction shapes left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
