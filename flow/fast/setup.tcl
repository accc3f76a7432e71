# Set-up of release 2.0's layout stages: 1.1's, 1.4's settings, then the grade's

set fast_dir [file dirname [file normalize [info script]]]
set lp_dir [file normalize $fast_dir/../lp]
source $fast_dir/../setup.tcl
source $lp_dir/yecla_lce_lp.cfg.tcl
source $fast_dir/yecla_lce_fast.cfg.tcl
source $lp_dir/fences.tcl
source $lp_dir/gates.tcl
