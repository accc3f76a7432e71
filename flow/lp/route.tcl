# Routing of release 1.3, with power recovery on global routes

read_db $::env(BUILD_DIR)/4_cts.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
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
report_wire_length -summary -global_route
with_output_to_variable lengths { report_wire_length -summary -global_route }
set handle [open $reports/5_1_grt_wirelength.rpt w]
puts $handle [string trim $lengths]
close $handle

# Power recovery on global routes
# Cells with setup slack beyond the margin move to slower flavours, and scan
# flops shrink. The paths into and out of the SRAMs stay as they are,
# because the SRAMs' timing is a typical view alone.
estimate_parasitics -global_routing
lp_port_budgets
puts [format "route: after global routing setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]
set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*" *]]
set sram_cells [get_cells -quiet [concat \
  [get_fanin -to [get_pins -quiet $sram_pins -filter "direction == input"] -flat -only_cells] \
  [get_fanout -from [get_pins -quiet $sram_pins -filter "direction == output"] -flat -only_cells]]]
set sram_cells [get_cells -quiet $sram_cells -filter "ref_name !~ fakeram*"]
puts "route: [llength $sram_cells] cells on SRAM paths kept out of recovery"
# Setup is repaired first, so that recovery starts from met timing.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
estimate_parasitics -global_routing
puts [format "route: after setup repair %.1f ps" [worst_slack -max]]
source $lp_dir/recovery.tcl
lp_recover_power $recovery_setup_margin $sram_cells
source $flow_dir/spares.tcl
spare_check recovery
estimate_parasitics -global_routing
puts [format "route: after recovery setup %.1f ps, hold %.1f ps" [worst_slack -max] [worst_slack -min]]

# Scan enable tree
# scan_en is a constant in both modes, so no slew reaches its tree, and
# repair and recovery can leave a weak driver on a long scan_en net (1.5's
# first layout read 394 ps at SS on 20 SE pins at sign-off, over the limit
# of 320 ps). Repair sees the tree with the constant lifted.
unset_case_analysis [get_ports scan_en]
repair_design
set scan_enable_slews [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts "route: $scan_enable_slews pins over the slew limit with scan_en free"
if {$scan_enable_slews} {
  puts "route: stopped, repair left $scan_enable_slews pins over the slew limit"
  exit 1
}

# Hold repair after recovery, and the touched nets routed again. Setup
# repair then mends only what hold repair broke: aiming at a margin, even at
# recovery's own, it put back 4,000 to 10,000 of recovery's swaps, since the
# repair aims about 1% of the period beyond its margin.
# The core's input ports are repaired 5 ps beyond the margin, because the
# input stream's hold into the skid buffer fell from 9.8 ps on global routes
# to 6.3 ps on the routed database, and sign-off read 5.3 ps (lp16-2).
repair_design
set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast s_axis_tuser m_axis_tready}]
set_input_delay {*}[at_mean_arrival clk_core] -min -5 $core_inputs
repair_timing -hold -hold_margin $hold_margin
lp_port_budgets
repair_timing -setup -setup_margin 0
lp_fences_adopt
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
stage_report 5_1_grt
lp_gate_enable_report 5_1_grt

# Paths near the sensor corridor
# Worst paths through cells within 10 um of the keep-out, or of the corridor's
# widest strip below it, by which the corridor's cost is judged. The areas
# follow from the keep-out alone, so a layout without the corridor is
# measured alike.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set margin [expr {10 * $dbu}]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set centre [expr {([$keepout xMin] + [$keepout xMax]) / 2}]
set half [expr {$margin + $corridor_pitches * [[[ord::get_db_tech] findLayer [lindex $corridor_layers end]] getPitch] / 2}]
set areas [list \
  [list [expr {[$keepout xMin] - $margin}] [expr {[$keepout yMin] - $margin}] \
        [expr {[$keepout xMax] + $margin}] [expr {[$keepout yMax] + $margin}]] \
  [list [expr {$centre - $half}] 0 [expr {$centre + $half}] [$keepout yMin]]]
set near {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller] || [[$inst getMaster] getType] eq "CORE_WELLTAP"} continue
  lassign [$inst getLocation] x y
  foreach area $areas {
    lassign $area x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { lappend near [$inst getName]; break }
  }
}
puts "route: [llength $near] cells within 10 um of the keep-out or the corridor"
report_checks -path_delay max -through [get_pins -of_objects [get_cells $near]] -group_path_count 5 -sort_by_slack \
  > $reports/5_1_grt_corridor_setup.rpt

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

source $flow_dir/spares.tcl
spare_check route

# The database and DEF go out before extraction, which drops the router's
# patches.
write_db $build/5_route.odb
write_def $build/5_route.def

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report 5_route
