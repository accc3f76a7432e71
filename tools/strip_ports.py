#!/usr/bin/env python3
"""Copy a flat netlist with some output ports of its top turned into wires.

The equivalence checker compares scan outputs only where both designs have
them, so they are taken off the netlist as they are off the reference.
"""

import re
import sys


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: strip_ports.py TOP NETLIST OUT PORT...")
    top, source, target, ports = sys.argv[1], sys.argv[2], sys.argv[3], set(sys.argv[4:])
    with open(source) as netlist:
        text = netlist.read()
    header = re.search(rf"module\s+\\?{re.escape(top)}\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"strip_ports.py: no module {top} in {source}")
    names = [name.strip() for name in header.group(1).split(",")]
    kept = [name for name in names if name not in ports]
    if len(kept) + len(ports) != len(names):
        sys.exit(f"strip_ports.py: {sorted(ports - set(names))} are not ports of {top}")
    text = text[:header.start(1)] + ", ".join(kept) + text[header.end(1):]
    for port in ports:
        text, count = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?){re.escape(port)}\s*;", rf"\1wire\2{port};", text, flags=re.M)
        if count != 1:
            sys.exit(f"strip_ports.py: no output declaration of {port}")
    with open(target, "w") as netlist:
        netlist.write(text)


if __name__ == "__main__":
    main()
