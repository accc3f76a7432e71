#!/bin/sh
# Usage: run_turnaround.sh WORK_DIR [--write]
# Builds the bench of design.json with the turnaround monitor bound into lce_search and
# runs every bench run with it. A run fails on a pair above 6 cycles, on an RTL counter
# report that differs from the monitor's, on a MAX_TURNAROUND read that differs from the
# monitor's largest, and on a figure in tests/turnaround/figures that the monitor no
# longer gives. With --write the figures are written instead of compared.
set -u
work=$1
write=${2:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
figures=$here/figures
cd "$root"
mkdir -p "$work" "$figures"

rtl=$(python3 -c "import json; d = json.load(open('design.json')); print(' '.join(d['files'] + ['tb/models/fakeram_256x64.v']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
# The bench's runs, then those of the extra benches of the same top that are not among them
python3 -c "
import json, tomllib
runs = json.load(open('design.json'))['bench']['plusargs']
for extra in tomllib.load(open('signoff/yecla_lce.toml', 'rb')).get('extra_bench', []):
    runs += [p for p in extra['plusargs'] if extra['top'] == 'yecla_lce_tb' and p not in runs]
print('\\n'.join(runs))" > "$work/runs.txt"

# The monitor's package must come before the bench, which reads it.
if ! verilator --binary --timing --assert -j "${JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    -DTURNAROUND_MONITOR --top-module yecla_lce_tb -Mdir "$work/obj" \
    $rtl "$here/lce_turnaround_monitor.sv" $bench > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "FAIL  turnaround: the bench does not build"
  exit 1
fi

# Every pair is reported, so a run goes on past the first miss.
status=0
while read -r args; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  test=$(echo "$args" | sed -n 's/.*+test=\([^ ]*\).*/\1/p')
  case=$(echo "$args" | sed -n 's/.*+case=\([^ ]*\).*/\1/p')
  seed=$(echo "$args" | sed -n 's/.*+seed=\([^ ]*\).*/.seed\1/p')
  figure_file=$figures/$test.$case$seed.hex

  "$work/obj/Vyecla_lce_tb" $args +period_ns=$period +verilator+error+limit+1000000 > "$work/$name.log" 2>&1
  misses=$(sed -n 's/^turnaround monitor: \([0-9]*\) pairs above.*/\1/p' "$work/$name.log")
  largest=$(sed -n 's/^turnaround monitor: [0-9]* left pairs, largest \([0-9]*\) cycles.*/\1/p' "$work/$name.log")
  early=$(sed -n "s/^turnaround monitor: [0-9]* pairs with the next block's .*, largest \([0-9]*\) cycles/\1/p" "$work/$name.log")
  full=$(sed -n 's/^turnaround monitor: \([0-9]*\) pairs with the output full at E0 .*, \([0-9]*\) of them .*, largest \([0-9]*\) cycles/\1, \2 freed at E0 (largest \3)/p' "$work/$name.log")
  drain=$(sed -n 's/^turnaround monitor: \([0-9]*\) pairs with the next header held by a drain .*, largest \([0-9]*\) cycles; \([0-9]*\) cycles .*/\1 (largest \2, \3 cycles in all)/p' "$work/$name.log")
  counter=$(sed -n 's/^turnaround monitor: RTL counter [0-9]* reports, largest \([0-9]*\);.*/\1/p' "$work/$name.log")
  lower=$(sed -n 's/^turnaround monitor: RTL counter .* \([0-9]*\) lower, .*/\1/p' "$work/$name.log")
  higher=$(sed -n 's/^turnaround monitor: RTL counter .* \([0-9]*\) higher than measured/\1/p' "$work/$name.log")
  checks=$(sed -n 's/^turnaround check [0-9]*: MAX_TURNAROUND [0-9]*, measured \(-*[0-9]*\)$/\1/p' "$work/$name.log")

  # figures of the bench's checks, one a line after their count
  {
    echo "// $args: MAX_TURNAROUND at each check, measured by the turnaround monitor"
    echo "$checks" | grep -c . | xargs printf "%x\n"
    for value in $checks; do printf "%x\n" "$value"; done
  } > "$work/$name.figures"
  figures_note=""
  stale=0
  if [ -z "$checks" ]; then
    figures_note=", no MAX_TURNAROUND check"
  elif [ "$write" = "--write" ]; then
    cp "$work/$name.figures" "$figure_file"
    figures_note=", figures written"
  elif ! cmp -s "$work/$name.figures" "$figure_file"; then
    figures_note=", figures $(echo $checks | tr ' ' ,) differ from $(basename "$figure_file")"
    stale=1
  fi

  if [ -z "$largest" ] || ! grep -q "^BENCH PASS" "$work/$name.log" || [ "${misses:-1}" != 0 ] \
      || [ "${lower:-1}" != 0 ] || [ "${higher:-1}" != 0 ] || [ $stale = 1 ]; then
    result=FAIL
    status=1
  else
    result=PASS
  fi
  echo "$result  $name: largest ${largest:-?} cycles, ${early:-?} with the rows in before E0, RTL counter ${counter:-?} (${lower:-?} lower, ${higher:-?} higher), ${misses:-?} pairs above 6; output full at E0 ${full:-?}, header held by the drain ${drain:-?}$figures_note"
done < "$work/runs.txt"
exit $status
