# Placement

read_db $::env(BUILD_DIR)/2_2_pdn.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/scan.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# First placement, for the pins and the chains
global_placement -skip_io -density $place_density

# Pins
# Each group takes a run of tracks on its edge, as near as the edge allows to
# the cells that its ports reach in the first placement. The input stream
# enters between the window pairs, and nothing lands on the edges beside the
# line SRAMs.
proc microns {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {double($value) / $::dbu} }
}

proc sram_box {patterns} {
  set box {}
  foreach {pattern orientation} $patterns {
    foreach inst [$::block getInsts] {
      if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} continue
      set edges [microns [$inst getBBox]]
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

# Mean position along the edge of the cells on a port's net. Cells without
# inputs are left out, because the scan outputs hang on tie cells until the
# chains are stitched.
proc port_pull {port edge} {
  set net [[$::block findBTerm $port] getNet]
  if {$net eq "NULL"} { return {} }
  set sum 0.0
  set count 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![has_inputs [$inst getMaster]]} continue
    lassign [microns [$inst getBBox]] x0 y0 x1 y1
    set sum [expr {$sum + ($edge in {north south} ? $x0 + $x1 : $y0 + $y1) / 2}]
    incr count
  }
  expr {$count ? $sum / $count : ""}
}

proc has_inputs {master} {
  upvar #0 has_inputs_cache cache
  set name [$master getName]
  if {![info exists cache($name)]} {
    set cache($name) 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} { set cache($name) 1 }
    }
  }
  return $cache($name)
}

set west_pair [sram_box [lrange $window_srams 0 3]]
set east_pair [sram_box [lrange $window_srams 4 7]]
set line_pair [sram_box $line_srams]
lassign [microns [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [microns [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set edge_spans [dict create \
  north [list [expr {[lindex $west_pair 2] + $macro_halo}] [expr {[lindex $east_pair 0] - $macro_halo}]] \
  east [list $core_y0 $core_y1] \
  south [list [expr {[lindex $line_pair 2] + $macro_halo}] $core_x1] \
  west [list [expr {[lindex $line_pair 3] + $macro_halo}] $core_y1]]

# Ports by bus, and each group's ports in order
set buses {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
    set bus $port
    set bit 0
  }
  dict lappend buses $bus [list $bit $port]
}
set edge_groups {}
set grouped {}
foreach {group edge members} $pin_groups {
  set ports {}
  foreach member $members {
    set bits {}
    foreach bus $member {
      if {![dict exists $buses $bus]} { error "pins: group $group names $bus, which is no port" }
      lappend bits [lmap entry [lsort -integer -index 0 [dict get $buses $bus]] { lindex $entry 1 }]
    }
    if {[llength [lsort -unique [lmap list $bits { llength $list }]]] != 1} { error "pins: $member differ in width" }
    for {set index 0} {$index < [llength [lindex $bits 0]]} {incr index} {
      foreach list $bits { lappend ports [lindex $list $index] }
    }
  }
  dict lappend edge_groups $edge $group $ports
  lappend grouped {*}$ports
}
set loose {}
dict for {bus entries} $buses {
  foreach entry $entries {
    if {[lindex $entry 1] ni $grouped} { lappend loose [lindex $entry 1] }
  }
}
if {[llength $loose]} { error "pins: ports in no group: [lrange $loose 0 9]" }

set report [open $reports/3_place_pins.rpt w]
set planned {}
dict for {edge groups} $edge_groups {
  set along_x [expr {$edge in {north south}}]
  set layer [[ord::get_db_tech] findLayer [expr {$along_x ? $pin_layer_vertical : $pin_layer_horizontal}]]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$along_x ? [$grid getGridX] : [$grid getGridY]}]
  set half_width [expr {[$layer getWidth] / 2.0 / $dbu}]
  set step [expr {$pin_pitch * double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set gap [expr {int(ceil($pin_group_gap / $step))}]

  # Where the groups pull, and the slots that they take with the gaps
  set pulls {}
  set slots [expr {([dict size $groups] - 1) * $gap}]
  dict for {group ports} $groups {
    set sum 0.0
    set count 0
    foreach port $ports {
      set pull [port_pull $port $edge]
      if {$pull ne ""} {
        set sum [expr {$sum + $pull}]
        incr count
      }
    }
    if {$count} { lappend pulls [expr {$sum / $count}] }
    incr slots [llength $ports]
  }
  lassign [dict get $edge_spans $edge] from to
  set want [expr {[llength $pulls] ? [tcl::mathop::+ {*}$pulls] / [llength $pulls] : ($from + $to) / 2}]

  # Stretches closed by obstructions that reach this edge
  set closed {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni $pin_clear_layers} continue
    lassign [microns $box] x0 y0 x1 y1
    switch $edge {
      north { set reaches [expr {$y1 >= $die_y1}] }
      south { set reaches [expr {$y0 <= $die_y0}] }
      east { set reaches [expr {$x1 >= $die_x1}] }
      west { set reaches [expr {$x0 <= $die_x0}] }
    }
    if {!$reaches} continue
    lassign [expr {$along_x ? [list $x0 $x1] : [list $y0 $y1]}] lo hi
    lappend closed [list [expr {$lo - $pin_clear_margin}] [expr {$hi + $pin_clear_margin}]]
  }
  set open {}
  foreach stretch [lsort -real -index 0 $closed] {
    lassign $stretch lo hi
    if {$lo > $from} { lappend open [list $from [expr {min($lo, $to)}]] }
    set from [expr {max($from, $hi)}]
  }
  if {$from < $to} { lappend open [list $from $to] }

  # The open stretch and run of slots whose middle lies nearest the pull
  set best {}
  foreach stretch $open {
    lassign $stretch lo hi
    set usable {}
    foreach track $tracks {
      set position [expr {double($track) / $dbu}]
      if {$position - $half_width >= $lo && $position + $half_width <= $hi} { lappend usable $position }
    }
    set places {}
    for {set index 0} {$index < [llength $usable]} {incr index $pin_pitch} { lappend places [lindex $usable $index] }
    if {[llength $places] < $slots} continue
    set first [expr {round(($want - $step * ($slots - 1) / 2.0 - [lindex $places 0]) / $step)}]
    set first [expr {max(0, min($first, [llength $places] - $slots))}]
    set run [lrange $places $first [expr {$first + $slots - 1}]]
    set distance [expr {abs(([lindex $run 0] + [lindex $run end]) / 2 - $want)}]
    if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $run] }
  }
  if {$best eq ""} { error "pins: no open stretch of the $edge edge takes $slots pins" }
  set run [lindex $best 1]

  set index 0
  dict for {group ports} $groups {
    foreach port $ports {
      set along [lindex $run $index]
      switch $edge {
        north { set location [list $along $die_y1] }
        south { set location [list $along $die_y0] }
        east { set location [list $die_x1 $along] }
        west { set location [list $die_x0 $along] }
      }
      place_pin -pin_name $port -layer [$layer getName] -location $location -force_to_die_boundary
      dict set planned $port $along
      incr index
    }
    puts $report [format "%-10s %-5s %s %3d pins %8.3f to %8.3f um, pull %.3f um" $group $edge [$layer getName] \
      [llength $ports] [lindex $run [expr {$index - [llength $ports]}]] [lindex $run [expr {$index - 1}]] $want]
    incr index $gap
  }
}
close $report

# -force_to_die_boundary may move a pin to a free track nearby, so each pin
# is read back against its planned track.
dict for {port along} $planned {
  lassign [microns [lindex [[lindex [[$block findBTerm $port] getBPins] 0] getBoxes] 0]] x0 y0 x1 y1
  set centre [expr {abs($x0 - $die_x0) < 1e-6 || abs($x1 - $die_x1) < 1e-6 ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
  if {abs($centre - $along) > 1e-6} { error "pins: $port landed at $centre um, not $along um" }
}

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

# Legal placement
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

write_db $build/3_place.odb
write_verilog $build/3_place.v
write_def $build/3_place.def
