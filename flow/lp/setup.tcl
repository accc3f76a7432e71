# Set-up of the low-power layout stages: 1.1's, then their own settings over it

set lp_dir [file dirname [file normalize [info script]]]
source $lp_dir/../setup.tcl
source $lp_dir/yecla_lce_lp.cfg.tcl
source $lp_dir/fences.tcl
source $lp_dir/gates.tcl

# Port budgets
# The SDC counts them from the register whose clock arrives nearest the mean,
# and picks that register as it is read. Read before any wire is estimated,
# it picked one whose clock came 5 ps late at FF on the routed tree, so hold
# repair saw 7 ps more hold on the input stream than the routed tree has
# (lp16-1). The repair stages read both modes' SDC again once wires are
# estimated.
proc lp_port_budgets {} {
  read_sdc -mode func $::env(SDC_FILE)
  read_sdc -mode shift $::env(SDC_SHIFT_FILE)
  foreach mode {shift func} {
    set_mode $mode
    set_max_transition $::repair_max_slew [current_design]
  }
}
