#!/usr/bin/env python3
"""Each new clock gate's duty in a sign-off run's activity, beside its estimate."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder with activity/activity.tcl")
    parser.add_argument("--gates", required=True, help="gate table (eco/clock_gates/gates.tsv)")
    parser.add_argument("--slack", type=float, default=0.01, help="duty allowed over the estimate, absolute")
    parser.add_argument("--share", type=float, default=0.10, help="and relative")
    args = parser.parse_args()

    try:
        lines = [line.rstrip("\n") for line in open(f"{args.run}/activity/activity.tcl")]
    except OSError as error:
        print(f"FAIL  {error}")
        return 1
    duty = {}
    for line in lines:
        found = re.match(r'set "::so::activity\((.*)\.ENA\)" \{(\S+) (\S+)\}', line)
        if found:
            duty[found.group(1).replace("\\", "")] = float(found.group(3))
    if not duty:
        print(f"FAIL  no clock gate enables in {args.run}/activity/activity.tcl")
        return 1

    rows = [line.rstrip("\n").split("\t") for line in open(args.gates) if line.strip()]
    header = rows[0]
    for column in ("gate_instance", "enable_duty"):
        if column not in header:
            print(f"FAIL  {args.gates} has no column {column}")
            return 1
    where = header.index("gate_instance")
    estimate_at = header.index("enable_duty")

    status = 0
    checked = 0
    print(f"{'gate':60s} {'copies':>6s} {'estimate':>9s} {'measured':>9s} {'max':>7s}")
    for row in rows[1:]:
        gate = row[where]
        if gate == "-" or gate.startswith("joins "):
            continue
        pattern = re.compile(re.escape(gate).replace(r"\[\]", r"\[\d+\]") + r"\.u_icg")
        found = [value for name, value in duty.items() if pattern.fullmatch(name)]
        if not found:
            print(f"FAIL  {gate}: no such clock gate in the run")
            status = 1
            continue
        # An estimate may carry a note after its number.
        found_estimate = re.match(r"\s*([0-9.]+)", row[estimate_at])
        if not found_estimate:
            print(f"FAIL  {gate}: estimate {row[estimate_at]!r} is not a number")
            status = 1
            continue
        estimate = float(found_estimate.group(1))
        mean = sum(found) / len(found)
        print(f"{gate:60s} {len(found):6d} {estimate:9.4f} {mean:9.4f} {max(found):7.4f}")
        checked += 1
        if max(found) > estimate * (1 + args.share) + args.slack:
            print(f"FAIL  {gate} opens more often than its estimate: {max(found):.4f} against {estimate:.4f}")
            status = 1
    if checked == 0:
        print("FAIL  no gate in the table")
        status = 1
    if status == 0:
        print(f"PASS  {checked} new gates open within their estimates")
    return status


if __name__ == "__main__":
    sys.exit(main())
