#!/bin/sh
# Usage: SIMULATE="COMMAND" run_scan.sh NETLIST WORK_DIR [RECORD] [EXPECTED]
# COMMAND simulates WORK_DIR/files.f with top scan_shift_tb. EXPECTED replaces
# the lengths and inversions traced from NETLIST.
set -u
netlist=$1
work=$2
record=${3:-}
expected=${4:-}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
models="AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020"

if [ -z "${SIMULATE:-}" ]; then
  echo "FAIL  scan shift: no simulator command"
  exit 1
fi
if [ ! -f "$netlist" ]; then
  echo "FAIL  scan shift: no netlist $netlist"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Chain lengths and inversions from the netlist
status=0
python3 "$here/trace_chains.py" "$netlist" ${record:+--record "$record"} --plusargs "$work/traced.args" || status=1
if [ -z "$expected" ]; then
  expected=$work/traced.args
fi

# The kit models each cell in its RVT flavour only, and the others share its
# function. Scan flops take the wrappers with a clock-to-output delay.
sed -E -e 's/^( *)SDFHx([1-4])_ASAP7_75t_(R|L|SL) /\1SDFHx\2_shift /' \
  -e 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$work/netlist.v"
{
  echo "$here/scan_shift_tb.sv"
  echo "$here/shift_flops.v"
  echo "$work/netlist.v"
  echo "$root/tb/models/fakeram_256x64.v"
  for model in $models; do
    echo "$cells/asap7sc7p5t_$model.v"
  done
  echo "$cells/empty.v"
} > "$work/files.f"
for file in $(cat "$work/files.f"); do
  if [ ! -f "$file" ]; then
    echo "FAIL  scan shift: $file is missing"
    exit 1
  fi
done

$SIMULATE $(cat "$expected") > "$work/shift.log" 2>&1 || status=1
grep -E "^(PASS|FAIL)|passed, .* failed" "$work/shift.log"
if ! grep -q "^[0-9]* passed, 0 failed" "$work/shift.log"; then
  status=1
  grep -m5 -i "error" "$work/shift.log"
fi
if [ $status -ne 0 ]; then
  echo "FAIL  scan shift on $netlist"
else
  echo "PASS  scan shift on $netlist"
fi
exit $status
