# Set-up of 1.3's layout stages: 1.1's, then 1.3's settings over it

set lp_dir [file dirname [file normalize [info script]]]
source $lp_dir/../setup.tcl
source $lp_dir/yecla_lce_lp.cfg.tcl
source $lp_dir/fences.tcl
