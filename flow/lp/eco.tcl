# Timing ECO of release 1.3 on the routed database: threshold swaps alone
# An incremental route would move neighbours and clock trunks after the last
# hold repair, so cells only change flavour, which keeps footprint and pins.

read_db $::env(BUILD_DIR)/5_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl
set block [ord::get_db_block]

read_shift_mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
lp_port_budgets
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts [format "eco: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin} {
  puts "eco: nothing to repair"
  write_db $build/5_eco.odb
  exit
}

# Cells before the swaps
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getWidth] [$inst getLocation]]
}

repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_cell_moves
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Anything but a swap in place stops the stage.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "eco: $name was added" }
  if {[dict get $before $name] ne [list [[$inst getMaster] getWidth] [$inst getLocation]]} {
    error "eco: $name changed its footprint or place"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} { error "eco: cells were removed" }
puts [format "eco: after the swaps setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

write_db $build/5_eco.odb
write_def $build/5_eco.def
stage_report 5_eco
