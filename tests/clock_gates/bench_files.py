#!/usr/bin/env python3
"""Print the extra bench's file list for a copy of the sources."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source", help="copy of the sources, with design.json, rtl/ and tb/")
parser.add_argument("checkers", nargs="*", help="checker files, read after the bench's enable rules")
args = parser.parse_args()

source = os.path.abspath(args.source)
design = json.load(open(os.path.join(source, "design.json")))


# design.json names the files where the copy was made, up to "/src/"
def local(path):
    return os.path.join(source, path.split("/src/", 1)[1] if "/src/" in path else path)


files = [local(path) for path in design["files"]]
srams = [i for i, path in enumerate(files) if path.endswith("lce_sram_256x64.sv")]
if len(srams) != 1:
    sys.exit("bench_files: the SRAM wrapper is not listed once in design.json")
files.insert(srams[0], os.path.join(source, "tb/models/fakeram_256x64.v"))

bench = [local(path) for path in design["bench"]["files"]]
if not bench or not bench[-1].endswith("yecla_lce_tb.sv"):
    sys.exit("bench_files: the bench is not the last of design.json's bench files")
files += bench[:-1] + [os.path.join(source, "tb/yecla_lce_rules.sv")]
files += [os.path.abspath(path) for path in args.checkers] + bench[-1:]

missing = [path for path in files if not os.path.isfile(path)]
if missing:
    sys.exit("bench_files: missing " + ", ".join(missing))
print("\n".join(files))
