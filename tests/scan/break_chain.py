#!/usr/bin/env python3
"""Copy a netlist with one scan input moved, so that a chain skips a flop."""

import argparse
import re
import sys

from trace_chains import Netlist, trace


def statement_span(text, instance):
    """Start and end of the statement that declares an instance."""
    for form in ("\\" + instance + " ", instance + " "):
        match = re.search(r"^\s*\w+\s+" + re.escape(form) + r"\s*\(", text, re.M)
        if match:
            return match.start(), text.index(";", match.end())
    raise ValueError(f"{instance} not found")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=3)
    parser.add_argument("--position", type=int, default=800, help="flop whose scan input moves")
    arguments = parser.parse_args()

    chain = trace(Netlist(arguments.netlist), arguments.chain, 1 << 20)
    if chain.faults or len(chain.members) <= arguments.position:
        print(f"chain {arguments.chain} can't be broken at flop {arguments.position}: {chain.faults}")
        return 1
    skipped = chain.members[arguments.position - 1]
    moved = chain.members[arguments.position]

    with open(arguments.netlist) as source:
        text = source.read()
    start, end = statement_span(text, skipped)
    scan_input = re.search(r"\.SI\(([^()]*)\)", text[start:end]).group(1)
    start, end = statement_span(text, moved)
    statement = re.sub(r"\.SI\([^()]*\)", lambda match: f".SI({scan_input})", text[start:end])
    with open(arguments.output, "w") as output:
        output.write(text[:start] + statement + text[end:])
    print(f"chain {arguments.chain}: {moved} now takes the scan input of {skipped}, which drops out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
