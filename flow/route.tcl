# Routing

read_db $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl
read_shift_mode

# Global route
# The router writes the congested gcells to its report and carries on, so the
# report is read. A route with overflow stops here, since detailed routing
# would not close it.
set congestion $reports/5_route_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion
set overflow [report_entries $congestion]
puts "route: $overflow congested gcells after global routing"
if {$overflow} {
  puts "route: stopped, global routing has overflow; see $congestion"
  exit 1
}

# Repair on global routes
# Only what misses its margin is repaired, and the touched nets are routed
# again.
estimate_parasitics -global_routing
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "route: after global routing setup %.1f ps, hold %.1f ps, %d slew and load misses" \
  $setup_slack $hold_slack $electrical]
if {$setup_slack < $setup_margin || $hold_slack < $hold_margin || $electrical} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  file delete $congestion
  global_route -end_incremental -congestion_report_file $congestion
  set overflow [report_entries $congestion]
  if {$overflow} {
    puts "route: stopped, repair left $overflow congested gcells; see $congestion"
    exit 1
  }
  estimate_parasitics -global_routing
  puts [format "route: after repair setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
}
stage_report 5_1_grt

# Detailed route
set drc_report $reports/5_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex $signal_layers 0] \
  -top_routing_layer [lindex $signal_layers end] -verbose 1
puts "route: [report_entries $drc_report] violations left by the router"

# Fill and supplies
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF go out before extraction, which drops the router's
# patches.
write_db $build/5_route.odb
write_def $build/5_route.def

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report 5_route
