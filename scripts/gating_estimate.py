#!/usr/bin/env python3
"""Registers on ungated clocks in a sign-off run, by how often their output changes."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with layout/final.def, power/instances.tsv, activity/activity.tcl")
    parser.add_argument("--clock-mhz", type=float, default=1188.0)
    args = parser.parse_args()

    text = open(f"{args.run}/layout/final.def").read()
    masters = {}
    for found in re.finditer(r"^\s+- (\S+) (\S+)", re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1), re.M):
        masters[found.group(1).replace("\\", "")] = found.group(2)
    driver_of = {}
    clock_net = {}
    for entry in re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1).split(";\n"):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if not name:
            continue
        pins = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
        driver = [inst for inst, pin in pins if pin in ("Y", "GCLK") or inst == "PIN"]
        for inst, pin in pins:
            if pin in ("CLK", "A") and inst != "PIN":
                clock_net.setdefault(inst, {})[pin] = driver[0] if driver else None

    # A register's clock is gated when a clock gate lies between it and the port.
    def gated(inst):
        seen = 0
        source = clock_net.get(inst, {}).get("CLK")
        while source and source != "PIN" and seen < 64:
            master = masters.get(source, "")
            if master.startswith("ICG"):
                return True
            source = clock_net.get(source, {}).get("A")
            seen += 1
        return False

    activity = {}
    for line in open(f"{args.run}/activity/activity.tcl"):
        found = re.match(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}', line)
        if found:
            activity[found.group(1).replace("\\", "")] = float(found.group(2))

    bins = {"under 1%": [0, 0.0], "1% to 10%": [0, 0.0], "10% and over": [0, 0.0]}
    total = [0, 0.0]
    rows = [line.rstrip("\n").split("\t") for line in open(f"{args.run}/power/instances.tsv")][1:]
    for inst, cell, internal, switching, leakage, power in rows:
        if not (cell.startswith("SDFH") or cell.startswith("DFFHQN")) or inst.startswith("spare_"):
            continue
        if gated(inst):
            continue
        name = f"{inst}.QN"
        if name not in activity:
            print(f"FAIL  no activity for {name}")
            return 1
        # The activity is in transitions per second, and one change of the
        # output is one transition.
        changes = activity[name] / (args.clock_mhz * 1e6)
        key = "under 1%" if changes < 0.01 else "1% to 10%" if changes < 0.10 else "10% and over"
        bins[key][0] += 1
        bins[key][1] += float(internal) * 1e3
        total[0] += 1
        total[1] += float(internal) * 1e3
    print("registers on ungated clocks, by the share of cycles in which the output changes")
    for key, (count, mw) in bins.items():
        print(f"  {key:14s} {count:6d} registers, clock pins' internal power {mw:.3f} mW")
    print(f"  {'all':14s} {total[0]:6d} registers, {total[1]:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
