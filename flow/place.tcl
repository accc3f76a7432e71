# Placement

read_db $::env(BUILD_DIR)/2_2_pdn.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# First placement, for the pins and the chains
global_placement -skip_io -density $place_density

# Pins
# The input stream enters between the window pairs, and nothing lands on the
# edges beside the line SRAMs.
proc sram_box {patterns} {
  set box {}
  foreach {pattern orientation} $patterns {
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
      set bbox [$inst getBBox]
      set edges [lmap value [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] { expr {double($value) / $::dbu} }]
      if {$box eq ""} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
                      [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
    }
  }
  return $box
}

proc ports_of {patterns} {
  set names {}
  foreach bterm [$::block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName]; break }
    }
  }
  return $names
}

set west_pair [sram_box [lrange $window_srams 0 3]]
set east_pair [sram_box [lrange $window_srams 4 7]]
set line_pair [sram_box $line_srams]
set stream_from [expr {[lindex $west_pair 2] + $macro_halo}]
set stream_to [expr {[lindex $east_pair 0] - $macro_halo}]
set south_from [expr {[lindex $line_pair 2] + $macro_halo}]
set west_from [expr {[lindex $line_pair 3] + $macro_halo}]
set_io_pin_constraint -region top:$stream_from-$stream_to -pin_names [ports_of $pins_north]
set_io_pin_constraint -region right:* -pin_names [ports_of $pins_east]
set_io_pin_constraint -region bottom:$south_from-* -pin_names [ports_of $pins_south]
set_io_pin_constraint -region left:$west_from-* -pin_names [ports_of $pins_west]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Scan chains and the enable tree, by the first placement
scan_stitch
scan_enable_tree

# Timing-driven placement
global_placement -timing_driven -density $place_density

# Buffers at the ports, and electrical repair
# buffer_ports passes over ports held by case analysis (scan_mode) and
# outputs that are constant in this mode (the gated scan outputs). Each such
# port gets a buffer of its own. Clock ports get their tree later, and
# unread inputs need none.
estimate_parasitics -placement
buffer_ports -buffer_cell $buffer_cell
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set index 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} continue
  insert_buffer -net [$net getName] -buffer_cell $buffer_cell -buffer_name port_buf$index -net_name port_net$index
  incr index
}
puts "place: $index ports buffered beside buffer_ports"
repair_design

# Legal placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports
report_design_area
report_design_area > $reports/3_place_area.rpt
report_worst_slack -max > $reports/3_place_timing.rpt
report_worst_slack -min >> $reports/3_place_timing.rpt
report_tns >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 5 >> $reports/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_worst_slack -max
report_tns

write_db $build/3_place.odb
write_verilog $build/3_place.v
write_def $build/3_place.def
