#!/bin/sh
# The clock gating report on a small netlist with a gated bank, an ungated
# bank on a hold mux and a pipeline. It must pass only when the specification
# lists exactly the ungated bank, alone or as a group, and fail on a cut
# netlist, a missing section, a group with a register it lacks or a spare
# flop behind the clock gate.
work=${1:-build/tests/clock_gating}
netlist=$(dirname "$0")/tiny.v
mkdir -p "$work"

# Specification with a table of the given banks
spec() {
  file=$work/$1.rst
  shift
  printf 'Clock gating\n------------\n\n=================== ======\nbank                reason\n=================== ======\n' > "$file"
  for bank in "$@"; do
    printf '``%s`` test\n' "$bank" >> "$file"
  done
  printf '=================== ======\n' >> "$file"
}

spec listed u_unit.hold
spec empty
spec stale u_unit.hold u_unit.gone
spec group 'u_*.{hold}'
spec group_stale 'u_*.{hold,gone}'
printf 'Clocks\n------\n\nNo gating here.\n' > "$work/none.rst"
head -n 40 "$netlist" > "$work/cut.v"

# A spare cluster with its flop on the free clock, and on the gated one
spares() {
  sed '/^endmodule/d' "$netlist"
  printf '  TIELOx1_ASAP7_75t_R spare_0_tielo_0 (.L(spare_0_tie));\n'
  printf '  NAND2x1_ASAP7_75t_R spare_0_nand2_0 (.A(spare_0_tie), .B(spare_0_tie));\n'
  printf '  DFFHQNx1_ASAP7_75t_R spare_0_dffhqn_0 (.CLK(%s), .D(spare_0_tie));\nendmodule\n' "$1"
}
spares clk > "$work/spare.v"
spares gclk_buf > "$work/spare_gated.v"

status=0
expect() {
  name=$1 code=$2 line=$3
  shift 3
  python3 scripts/clock_gating.py "$@" > "$work/$name.log" 2>&1
  got=$?
  if [ $got -eq "$code" ] && grep -q "^$line" "$work/$name.log"; then
    echo "PASS  clock gating report, $name: $line"
  else
    cat "$work/$name.log"
    echo "FAIL  clock gating report, $name: exit $got, expected $code and \"$line\""
    status=1
  fi
}

expect listed 0 "PASS  ungated bank u_unit.hold: 8 flops, 8 with a hold mux" "$netlist" --spec "$work/listed.rst"
expect unlisted 1 "FAIL  ungated bank u_unit.hold: 8 flops, 8 with a hold mux, not listed" "$netlist" --spec "$work/empty.rst"
expect stale 1 "FAIL  listed bank u_unit.gone" "$netlist" --spec "$work/stale.rst"
expect group 0 "PASS  ungated group u_unit.{hold}: 8 flops, 8 with a hold mux" "$netlist" --spec "$work/group.rst"
expect group_stale 1 "FAIL  listed group u_unit.{hold,gone}: no ungated flops of gone" "$netlist" --spec "$work/group_stale.rst"
expect cut 1 "FAIL  clock gating: unexpected end of file" "$work/cut.v" --spec "$work/listed.rst"
expect section 1 "FAIL  clock gating: .* has no \"Clock gating\" section" "$netlist" --spec "$work/none.rst"
expect spare 0 "PASS  spare flops: 1 apart from the units and banks" "$work/spare.v" --spec "$work/listed.rst"
expect spare_gated 1 "FAIL  spare flop spare_0_dffhqn_0 is behind clock gate u_unit.u_gate.u_icg" \
  "$work/spare_gated.v" --spec "$work/listed.rst"
exit $status
