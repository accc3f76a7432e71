#!/bin/sh
# eqcheck of one netlist against the RTL reference: eqcheck_run.sh NAME NETLIST [STAGES]
# With EQUIV_GOLDEN set, the golden is that netlist instead of the reference.
# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the real build folder with its inputs one folder below.
set -e
name=$1
netlist=$2
stages=$3
work=$(realpath "$BUILD_DIR")/eqcheck/$name
rm -rf "$work"
mkdir -p "$work/in"
cp "$BUILD_DIR/eqcheck/ref.v.boxes" "$work/in/"
if [ -n "$EQUIV_GOLDEN" ]; then
  python3 tools/strip_ports.py "$DESIGN" "$EQUIV_GOLDEN" "$work/in/ref.v" scan_out
else
  cp "$BUILD_DIR/eqcheck/ref.v" "$work/in/"
fi
python3 tools/strip_ports.py "$DESIGN" "$netlist" "$work/in/net.v" scan_out
libraries=$(for lib in $EQUIV_LIBS; do printf "'%s', " "$lib"; done)

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: $DESIGN"
  echo "verilog_design2_top: $DESIGN"
  echo "liberty_files: [${libraries%, }]"
  echo "coarse_cells: true"
  echo "clock: [clk_core, clk_cfg]"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]"
  # Registers pair freely: the RTL holds x, and the chains hold lockup
  # latches that the RTL lacks.
  echo "mode: ${EQUIV_MODE:-settled}"
  if [ -z "$EQUIV_GOLDEN" ] && grep -q "^x " "$BUILD_DIR/eqcheck/ref.findings"; then echo "golden_x: dont_care"; fi
  if [ -n "$stages" ]; then
    cp -r "$stages" "$work/in/stages"
    echo "hints: ['in/stages']"
  fi
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
  echo "threads: $THREADS"
  echo "budget_wall_s: 3600"
} > "$work/job.yaml"

cd "$work"
"$EQUIV_TOOL" --config job.yaml > run.log 2>&1 || status=$?
grep "Verdict" eqcheck.log || tail -5 run.log
exit ${status:-0}
