#!/bin/sh
# Usage: rules_bad.sh WORK_DIR
# Runs the bench with its enable rules on two copies of the RTL, each with one
# enable mutant applied by hand, and passes only if the rules fail each run. The
# RTL in the checkout is never changed.
set -u
work=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
mkdir -p "$work"

period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
args="+test=backpressure +case=small"

# NAME FILE OLD NEW: copy rtl/ and change FILE's text OLD, which must be found once
patch_copy() {
  name=$1
  rm -rf "$work/$name"
  mkdir -p "$work/$name"
  cp -r rtl "$work/$name/rtl"
  python3 - "$work/$name/rtl/$2" "$3" "$4" <<'EOF' || exit 1
import sys
path, old, new = sys.argv[1], sys.argv[2].encode().decode("unicode_escape"), sys.argv[3].encode().decode("unicode_escape")
text = open(path).read()
if text.count(old) != 1:
    sys.exit("the text to change is found {} times in {}".format(text.count(old), path))
open(path, "w").write(text.replace(old, new))
EOF
}

# NAME EXPECTED: build the bench on the copy, run it, and look for the rule's failure
run_copy() {
  name=$1
  expected=$2
  files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(['$work/$name/' + f for f in d['files']] + ['tb/models/fakeram_256x64.v', 'tb/yecla_lce_rules.sv'] + d['bench']['files']))")
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
      --top-module yecla_lce_tb -Mdir "$work/$name/obj" $files > "$work/$name/build.log" 2>&1; then
    tail -20 "$work/$name/build.log"
    echo "FAIL  $name: the bench does not build"
    return 1
  fi
  "$work/$name/obj/Vyecla_lce_tb" $args +period_ns=$period +verilator+error+limit+3 > "$work/$name/run.log" 2>&1
  if ! tail -1 "$work/$name/run.log" | grep -q "^BENCH PASS" && grep -q "rules: $expected" "$work/$name/run.log"; then
    grep -m 3 "rules: $expected" "$work/$name/run.log"
    echo "PASS  $name: the bench's enable rules reject it"
    return 0
  fi
  tail -5 "$work/$name/run.log"
  echo "FAIL  $name: the bench did not fail on the enable rule"
  return 1
}

status=0

# The backward window's even SRAM enabled while an odd slot is written
patch_copy window_even_ce lce_window.sv \
  "pin_even_ce <= read_pins | ((write_held | write_new) & ~write_slot[0]);" \
  "pin_even_ce <= read_pins | ((write_held | write_new) & (REF ? 1'b1 : ~write_slot[0]));" || status=1
run_copy window_even_ce "backward window: the even SRAM reads alone" || status=1

# Lane 4's half_valid stuck at 1 wherever it is read
patch_copy lane_half_valid lce_lane.sv \
  "  parameter bit BIDIR = 1'b0\n" \
  "  parameter bit BIDIR = 1'b0,\n  parameter bit STUCK = 1'b0\n" || status=1
python3 - "$work/lane_half_valid/rtl" <<'EOF' || status=1
import sys
folder = sys.argv[1]
lane = open(folder + "/lce_lane.sv").read()
for old, new in (("(half_valid & ~half_bottom)", "((half_valid | STUCK) & ~half_bottom)"),
                 ("out_valid <= half_valid & half_bottom", "out_valid <= (half_valid | STUCK) & half_bottom")):
    if lane.count(old) != 1:
        sys.exit("lce_lane.sv: {!r} found {} times".format(old, lane.count(old)))
    lane = lane.replace(old, new)
open(folder + "/lce_lane.sv", "w").write(lane)
top = open(folder + "/yecla_lce.sv").read()
old = "      .BIDIR (l == 0)\n"
if top.count(old) != 1:
    sys.exit("yecla_lce.sv: the lane parameters are not found once")
open(folder + "/yecla_lce.sv", "w").write(top.replace(old, "      .BIDIR (l == 0),\n      .STUCK (l == 4)\n"))
EOF
run_copy lane_half_valid "lane 4: the top-half clock gate opens" || status=1

exit $status
