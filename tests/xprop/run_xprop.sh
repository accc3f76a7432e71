#!/bin/sh
# Usage: SIMULATE="COMMAND" run_xprop.sh WORK_DIR [NETLIST|-] [PLUSARG...]
# COMMAND simulates WORK_DIR/files.f with top xprop_tb, on the RTL for "-".
set -u
work=$1
netlist=${2:--}
shift
[ $# -gt 0 ] && shift
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
cells=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}/verilog/stdcell
models="AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SEQ_RVT_TT_220101 SIMPLE_RVT_TT_201020"

if [ -z "${SIMULATE:-}" ]; then
  echo "FAIL  xprop: no simulator command"
  exit 1
fi
rm -rf "$work"
mkdir -p "$work"

if [ "$netlist" = "-" ]; then
  source="the RTL"
  {
    sed "s|^|$root/|" "$root/rtl/files.f"
    ls "$root"/tb/models/*.v
    echo "$here/xprop_tb.sv"
  } > "$work/files.f"
else
  source=$netlist
  if [ ! -f "$netlist" ]; then
    echo "FAIL  xprop: no netlist $netlist"
    exit 1
  fi
  # The kit models each cell in its RVT flavour only.
  sed -E 's/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /' "$netlist" > "$work/netlist.v"
  {
    echo "$work/netlist.v"
    echo "$root/tb/models/fakeram_256x64.v"
    for model in $models; do
      echo "$cells/asap7sc7p5t_$model.v"
    done
    echo "$cells/empty.v"
    echo "$here/xprop_tb.sv"
  } > "$work/files.f"
fi
for file in $(cat "$work/files.f"); do
  if [ ! -f "$file" ]; then
    echo "FAIL  xprop: $file is missing"
    exit 1
  fi
done

status=0
$SIMULATE "$@" > "$work/xprop.log" 2>&1 || status=1
grep -E "xprop: |^(PASS|FAIL)" "$work/xprop.log" | head -40
if ! grep -q "^PASS  xprop" "$work/xprop.log"; then
  status=1
fi
if [ $status -ne 0 ]; then
  echo "FAIL  xprop on $source"
else
  echo "PASS  xprop on $source"
fi
exit $status
