#!/usr/bin/env python3
"""Write a netlist that holds one instance of the block as a cell."""

import argparse
import re
import sys


def ports_of(netlist, module):
    """[(direction, range, name)] of the module's port declarations."""
    with open(netlist) as handle:
        text = handle.read()
    match = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {module} in {netlist}")
    ports = []
    for found in re.finditer(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", match.group(2), re.M):
        for name in found.group(3).split(","):
            ports.append((found.group(1), found.group(2) or "", name.strip()))
    if not ports:
        raise ValueError(f"module {module} in {netlist} declares no ports")
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--module", required=True)
    parser.add_argument("--instance", default="u_block")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        ports = ports_of(args.netlist, args.module)
    except (OSError, ValueError) as error:
        print(f"wrapper: {error}")
        return 2
    names = [name for _, _, name in ports]
    lines = [f"module {args.module}_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in ports]
    connections = ",\n".join(f"    .{name}({name})" for name in names)
    lines += [f"  {args.module} {args.instance} (\n{connections}\n  );", "endmodule", ""]
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
