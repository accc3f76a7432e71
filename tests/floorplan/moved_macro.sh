#!/bin/sh
# The floorplan check must fail on a placed DEF whose forward even SRAM was
# moved off the north edge and turned to R0.
set -e
build=${1:-build/yecla_lce}
bad=$build/tests/floorplan_moved_macro.def
mkdir -p "$build/tests"
sed -E 's/^( *- u_win_fwd[.\/]u_even[.\/]u_mem fakeram_256x64 \+ FIXED \( )([0-9]+) [0-9]+ \) FN ;/\1\2 50000 ) N ;/' \
  "$build/3_place.def" > "$bad"
if cmp -s "$build/3_place.def" "$bad"; then
  echo "FAIL  the SRAM line was not found in $build/3_place.def"
  exit 1
fi

set +e
python3 scripts/check_floorplan.py --build "$build" --def "$bad" > "$build/tests/floorplan_moved_macro.log"
status=$?
set -e
grep FAIL "$build/tests/floorplan_moved_macro.log"
if [ $status -ne 0 ] && grep -q "FAIL  SRAM u_win_fwd.u_even.u_mem orientation" "$build/tests/floorplan_moved_macro.log" \
   && grep -q "FAIL  window SRAMs on the north edge" "$build/tests/floorplan_moved_macro.log"; then
  echo "PASS  the floorplan check rejects the moved SRAM"
else
  echo "FAIL  the floorplan check passed a moved SRAM"
  exit 1
fi
