#!/bin/sh
# The floorplan check must fail on a placed DEF with bits of the south group
# swapped, a scan pair split, a reset pin among the scan pins and an M5
# obstruction over the south group.
set -e
build=${1:-build/yecla_lce}
bad=$build/tests/floorplan_shuffled_pins.def
log=$build/tests/floorplan_shuffled_pins.log
mkdir -p "$build/tests"
python3 tests/floorplan/shuffle_pins.py "$build/3_place.def" "$bad"

set +e
python3 scripts/check_floorplan.py --build "$build" --def "$bad" > "$log"
status=$?
set -e
grep FAIL "$log"
if [ $status -ne 0 ] && grep -q "FAIL  pin group config: .*s_axil_wdata\[4\] where s_axil_wdata\[3\] belongs" "$log" \
   && grep -q "FAIL  pin group scan: .*rst_cfg_n between its pins.*scan_in\[1\] not beside scan_out\[1\]" "$log" \
   && grep -q "FAIL  pins clear of edge obstructions: [0-9]* obstructions\{0,1\} on M5 or M7 reach\(es\)\{0,1\} an edge, margin [0-9.]* um; 27 pins inside" "$log" \
   && grep -q "PASS  pin group stream_in" "$log"; then
  echo "PASS  the floorplan check rejects the pins out of their groups"
else
  echo "FAIL  the floorplan check passed pins out of their groups"
  exit 1
fi
