# Paths into the event requests that the ECO changed, one corner (VIEW_CORNER)

read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set corner [lindex $corners 0]
read_spef -corner $corner $build/views/${design}_$corner.spef

set endpoints [get_pins -of_objects [get_cells {u_regs.core_event_req* u_regs.core_event_more*}] \
  -filter "direction == input && name == D"]
if {[llength $endpoints] != 6} {
  error "eco_paths: [llength $endpoints] event request D pins found, wanted 6"
}

set report $build/reports/eco_paths_$corner.rpt
file delete $report
set check [expr {$corner eq "ss" ? "max" : "min"}]
report_checks -path_delay $check -to $endpoints -group_path_count 6 -endpoint_path_count 1 -format end >> $report
report_checks -path_delay $check -to $endpoints -fields {input_pin net} -digits 1 >> $report
puts "eco_paths: [llength $endpoints] endpoints, $check paths written to $report"
