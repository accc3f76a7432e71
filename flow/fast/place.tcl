# Placement of release 2.0: 1.4's, with unit fences and 1.1's pins

read_db $::env(BUILD_DIR)/2_2_pdn.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Fences of the units, from the unit table of the floorplan's netlist
lp_fences_create $::env(UNIT_MEMBERS)

# Pins
# Every signal pin stands where release 1.1 put it, so that the abstract
# stays the same.
set die_box [$block getDieArea]
set die_x0 [expr {double([$die_box xMin]) / $dbu}]
set die_y0 [expr {double([$die_box yMin]) / $dbu}]
set die_x1 [expr {double([$die_box xMax]) / $dbu}]
set die_y1 [expr {double([$die_box yMax]) / $dbu}]
set handle [open $pin_table]
set placed 0
while {[gets $handle line] >= 0} {
  if {[string match #* $line]} continue
  lassign $line port edge layer along
  switch $edge {
    north { set location [list $along $die_y1] }
    south { set location [list $along $die_y0] }
    east { set location [list $die_x1 $along] }
    west { set location [list $die_x0 $along] }
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
  set shape [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]
  set centre [expr {$edge in {north south} ? ([$shape xMin] + [$shape xMax]) / 2.0 : ([$shape yMin] + [$shape yMax]) / 2.0}]
  if {abs($centre / $dbu - $along) > 1e-6} { error "pins: $port landed at [expr {$centre / $dbu}] um, not $along um" }
  incr placed
}
close $handle
set signals [llength [lmap bterm [$block getBTerms] { if {[$bterm getSigType] in {POWER GROUND}} continue; set bterm }]]
if {$placed != $signals} { error "pins: the table places $placed of $signals signal pins" }
puts "place: $placed pins at release 1.1's positions"

# First placement, for the chains
global_placement -density $place_density

# Scan chains and the enable tree, by the first placement
scan_stitch
scan_enable_tree

# Timing-driven placement
global_placement -timing_driven -density $place_density

# Spare cells, legalized with the rest
source $flow_dir/spares.tcl
spare_insert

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

# Each port keeps a buffer of its own. Repair after the tree took the one
# buffer between rst_cfg_n and its synchronizer out of a 1.4 layout, which
# left the port on logic, so each port's buffer is now dont_touch.
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} continue
  set iterms [$net getITerms]
  if {![llength $iterms]} continue
  if {[llength $iterms] > 1} { error "place: port [$bterm getName] meets [llength $iterms] pins, not one buffer" }
  set inst [[lindex $iterms 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    error "place: port [$bterm getName] meets [$inst getName] without a buffer"
  }
  $inst setDoNotTouch 1
  incr kept
}
puts "place: $kept port buffers kept from repair"

# Legal placement
lp_fences_adopt
detailed_placement
check_placement -verbose
spare_check place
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
lp_gate_enable_report 3_place

write_db $build/3_place.odb
write_verilog $build/3_place.v
write_def $build/3_place.def
