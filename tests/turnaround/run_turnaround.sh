#!/bin/sh
# Usage: run_turnaround.sh WORK_DIR
# Builds the bench of design.json with the turnaround monitor bound into lce_search and
# runs every bench run with it. A run fails on a pair above 6 cycles and on an RTL counter
# report that differs from the monitor's. The sign-off bench may not reach inside the
# design, so the monitor runs here instead.
set -u
work=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
mkdir -p "$work"

files=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + ['tb/models/fakeram_256x64.v'] + d['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]" > "$work/runs.txt"

if ! verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module yecla_lce_tb -Mdir "$work/obj" $files "$here/lce_turnaround_monitor.sv" > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL  turnaround: the bench does not build"
  exit 1
fi

# Every pair is reported, so a run goes on past the first miss.
status=0
while read -r args; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  "$work/obj/Vyecla_lce_tb" $args +period_ns=$period +verilator+error+limit+1000000 > "$work/$name.log" 2>&1
  misses=$(sed -n 's/^turnaround monitor: \([0-9]*\) pairs above.*/\1/p' "$work/$name.log")
  largest=$(sed -n 's/^turnaround monitor: [0-9]* left pairs, largest \([0-9]*\) cycles.*/\1/p' "$work/$name.log")
  early=$(sed -n "s/^turnaround monitor: [0-9]* pairs with .*, largest \([0-9]*\) cycles/\1/p" "$work/$name.log")
  counter=$(sed -n 's/^turnaround monitor: RTL counter [0-9]* reports, largest \([0-9]*\);.*/\1/p' "$work/$name.log")
  lower=$(sed -n 's/^turnaround monitor: RTL counter .* \([0-9]*\) lower, .*/\1/p' "$work/$name.log")
  higher=$(sed -n 's/^turnaround monitor: RTL counter .* \([0-9]*\) higher than measured/\1/p' "$work/$name.log")
  if [ -z "$largest" ] || ! grep -q "^BENCH PASS" "$work/$name.log" || [ "${misses:-1}" != 0 ] \
      || [ "${lower:-1}" != 0 ] || [ "${higher:-1}" != 0 ]; then
    result=FAIL
    status=1
  else
    result=PASS
  fi
  echo "$result  $name: largest ${largest:-?} cycles, ${early:-?} with the rows in before E0, RTL counter ${counter:-?} (${lower:-?} lower, ${higher:-?} higher), ${misses:-?} pairs above 6"
done < "$work/runs.txt"
exit $status
