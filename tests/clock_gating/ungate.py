#!/usr/bin/env python3
"""Take one clock gate out of a netlist and put its enable back on a hold mux at each flop."""

import argparse
import re
import sys


def pins_of(statement):
    return dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", statement))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--gate", required=True, help="instance name of the ICG, without the escape")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        statements = handle.read().split(";")

    # The gate, and the buffers of its clock branch
    head = re.compile(r"^\s*(\w+)\s+\\?(\S+)\s*\(", re.S)
    gate = None
    for number, statement in enumerate(statements):
        match = head.match(statement)
        if match and match.group(2) == args.gate:
            gate = number
            break
    if gate is None:
        print(f"ungate: no instance {args.gate} in {args.netlist}")
        return 1
    gate_pins = pins_of(statements[gate])
    clock, enable, gated = gate_pins["CLK"], gate_pins["ENA"], gate_pins["GCLK"]
    branch = {gated}
    grown = True
    while grown:
        grown = False
        for statement in statements:
            match = head.match(statement)
            if match and match.group(1).startswith("BUF"):
                pins = pins_of(statement)
                if pins.get("A") in branch and pins.get("Y") not in branch:
                    branch.add(pins["Y"])
                    grown = True

    # Each flop on the branch: ungated clock, D = enable ? D : Q
    added = [f"  wire ungate_enable_n;\n  INVx1_ASAP7_75t_R ungate_enable_inv (.A({enable}), .Y(ungate_enable_n))"]
    flops = 0
    for number, statement in enumerate(statements):
        match = head.match(statement)
        if not match or not re.match(r"(DFF|SDF)", match.group(1)):
            continue
        pins = pins_of(statement)
        if pins.get("CLK") not in branch:
            continue
        flops += 1
        data = pins["D"]
        if "Q" in pins:
            held = pins["Q"]
        else:
            held = f"ungate_q_{flops}"
            added.append(f"  wire {held};\n  INVx1_ASAP7_75t_R ungate_inv_{flops} (.A({pins['QN']}), .Y({held}))")
        added.append(f"  wire ungate_d_{flops};\n  AO22x1_ASAP7_75t_R ungate_mux_{flops} (.A1({enable}), .A2({data}), "
                     f".B1(ungate_enable_n), .B2({held}), .Y(ungate_d_{flops}))")
        statement = re.sub(r"\.CLK\s*\([^()]*\)", f".CLK({clock})", statement)
        statements[number] = re.sub(r"\.D\s*\([^()]*\)", f".D(ungate_d_{flops})", statement)
    if not flops:
        print(f"ungate: no flop is clocked by {args.gate}")
        return 1

    statements[gate] = ""
    text = ";".join(statement for statement in statements if statement != "")
    body, tail = text.rsplit("endmodule", 1)
    with open(args.output, "w") as handle:
        handle.write(body + ";\n".join(added) + ";\nendmodule" + tail)
    print(f"ungate: {args.gate} taken out, {flops} flops on hold muxes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
