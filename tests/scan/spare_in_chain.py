#!/usr/bin/env python3
"""Copy a netlist with one chained flop renamed as a spare."""

import argparse
import re
import sys

from break_chain import statement_span
from trace_chains import FLOW_CONFIG, Netlist, spare_prefix, trace


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--config", default=FLOW_CONFIG)
    arguments = parser.parse_args()

    chain = trace(Netlist(arguments.netlist), arguments.chain, 1 << 20)
    if chain.faults or not chain.members:
        print(f"chain {arguments.chain} can't be traced: {chain.faults}")
        return 1
    flop = chain.members[0]
    renamed = spare_prefix(arguments.config) + re.sub(r"\W", "_", flop)

    with open(arguments.netlist) as source:
        text = source.read()
    start, end = statement_span(text, flop)
    statement = re.sub(r"\\?" + re.escape(flop) + r"\s", renamed + " ", text[start:end], count=1)
    with open(arguments.output, "w") as output:
        output.write(text[:start] + statement + text[end:])
    print(f"chain {arguments.chain}: {flop} renamed {renamed}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
