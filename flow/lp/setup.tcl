# Set-up of the low-power layout stages: 1.1's, then their own settings over it

set lp_dir [file dirname [file normalize [info script]]]
source $lp_dir/../setup.tcl
source $lp_dir/yecla_lce_lp.cfg.tcl
source $lp_dir/fences.tcl
source $lp_dir/gates.tcl
