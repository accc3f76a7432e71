# Timing ECO on the routed database

read_db $::env(BUILD_DIR)/5_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl
set block [ord::get_db_block]

# Misses on extracted wires, in both modes
read_shift_mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and load misses" $setup_slack $hold_slack $electrical]

# Slack under the repair margins counts as a miss, since sign-off's own
# extraction has read hold a few ps worse than the flow's.
if {$setup_slack >= $setup_margin && $hold_slack >= $hold_margin && !$electrical} {
  puts "eco: nothing to repair"
  write_db $build/5_eco.odb
  exit
}

# Cells and their nets before the repair, to find what it touches
set before {}
set before_nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set before $name [list [[$inst getMaster] getName] [$inst getLocation]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict lappend before_nets $name [$net getName] }
  }
}

# Repair
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Wires of every net at a new, moved, resized or removed cell are dropped,
# so that the router draws them again.
set touched {}
set after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set after $name 1
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
  }
}
dict for {name nets} $before_nets {
  if {![dict exists $after $name]} {
    foreach net $nets { dict set touched $net 1 }
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr destroyed
}
puts "eco: wires of $destroyed nets dropped"

# Incremental routes
set congestion $reports/5_eco_congestion.rpt
file delete $congestion
global_route -end_incremental -congestion_report_file $congestion
if {[report_entries $congestion]} {
  puts "eco: stopped, global routing has overflow; see $congestion"
  exit 1
}
file delete $reports/5_eco_drc.rpt
detailed_route -output_drc $reports/5_eco_drc.rpt -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1
puts "eco: [report_entries $reports/5_eco_drc.rpt] violations left by the router"

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose
source $flow_dir/spares.tcl
spare_check eco

write_db $build/5_eco.odb
write_def $build/5_eco.def

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report 5_eco
