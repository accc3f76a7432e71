#!/usr/bin/env python3
"""Copy the sources and hold one clock gate's enable at 1."""
import argparse
import os
import shutil
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("copy")
parser.add_argument("file", help="file of the copy, as rtl/lce_lane.sv")
parser.add_argument("enable", help="the gate's enable line, as it stands in the file")
args = parser.parse_args()

if os.path.exists(args.copy):
    shutil.rmtree(args.copy)
shutil.copytree(args.source, args.copy)

path = os.path.join(args.copy, args.file)
text = open(path).read()
found = text.count(args.enable)
if found != 1:
    sys.exit(f"stick_open: {args.enable!r} is found {found} times in {args.file}, not once")
open(path, "w").write(text.replace(args.enable, ".en      (1'b1),"))
