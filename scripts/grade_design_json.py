#!/usr/bin/env python3
"""Write a speed grade's design.json from a source copy's: its own paths,
both clocks' period and target, and the grade's functional SDC."""
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("--out", required=True)
parser.add_argument("--from-dir", required=True, help="folder that the source's paths name")
parser.add_argument("--to-dir", required=True, help="folder that the copy's paths name")
parser.add_argument("--clock", action="append", default=[], metavar="PORT=NS", help="period and target of a clock")
parser.add_argument("--sdc", action="append", default=[], help="functional SDC of the grade")
args = parser.parse_args()

with open(args.source) as handle:
    design = json.load(handle)

prefix = args.from_dir.rstrip("/") + "/"
def moved(path):
    return args.to_dir.rstrip("/") + "/" + path[len(prefix):] if path.startswith(prefix) else path

design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]

periods = {}
for entry in args.clock:
    port, _, value = entry.partition("=")
    periods[port] = float(value)
ports = [clock["port"] for clock in design["clocks"]]
if sorted(periods) != sorted(ports):
    sys.exit(f"grade_design_json: clocks given {sorted(periods)}, design has {sorted(ports)}")
for clock in design["clocks"]:
    clock["period_ns"] = periods[clock["port"]]
    clock["target_ns"] = periods[clock["port"]]

if args.sdc:
    design["flow"]["sdc"] = args.sdc

with open(args.out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
