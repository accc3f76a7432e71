#!/bin/sh
# Usage: counter_mutant.sh WORK_DIR
# Copies the RTL into WORK_DIR with MAX_TURNAROUND taking every report instead of the
# largest, builds the bench as sign-off does, without the monitor, and runs every bench
# run. The bench must reject the copy on the recorded figures.
set -u
work=$1
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cd "$root"
rm -rf "$work"
mkdir -p "$work/rtl"

rtl=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
python3 -c "import json; [print(p) for p in json.load(open('design.json'))['bench']['plusargs']]" > "$work/runs.txt"

# the mutant: the comparison with the register stuck at 1
cp $rtl "$work/rtl/"
sed -i 's/ta_valid && ta_cycles > core_max_turnaround/ta_valid \&\& 1'"'"'b1/' "$work/rtl/lce_regs.sv"
if ! grep -q "ta_valid && 1'b1" "$work/rtl/lce_regs.sv"; then
  echo "FAIL  counter mutant: the comparison was not found in lce_regs.sv"
  exit 1
fi
copied=$(for file in $rtl; do printf "%s " "$work/rtl/$(basename "$file")"; done)

if ! verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module yecla_lce_tb -Mdir "$work/obj" $copied tb/models/fakeram_256x64.v $bench > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL  counter mutant: the bench does not build"
  exit 1
fi

caught=0
while read -r args; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  "$work/obj/Vyecla_lce_tb" $args +period_ns=$period > "$work/$name.log" 2>&1
  if grep -q "^BENCH PASS" "$work/$name.log"; then
    echo "      $name: passes"
  else
    reason=$(grep -m1 "the monitor measured" "$work/$name.log" | sed 's/^ERROR at [^:]*: //')
    if [ -n "$reason" ]; then
      caught=$((caught + 1))
    else
      reason=$(grep -m1 "^ERROR" "$work/$name.log" | sed 's/^ERROR at [^:]*: //')
    fi
    echo "      $name: fails, ${reason:-no error line}"
  fi
done < "$work/runs.txt"

if [ $caught -gt 0 ]; then
  echo "PASS  the bench rejects the counter mutant in $caught runs"
else
  echo "FAIL  the bench passed the counter mutant"
  exit 1
fi
