# Floorplan

source [file dirname [info script]]/setup.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

proc to_dbu {value} { expr {round($value * $::dbu)} }
# A value on the grid stays where it is, whatever the rounding of its division.
proc snap {value step {how round}} {
  set steps [expr {double($value) / $step}]
  if {abs($steps - round($steps)) < 1e-6} { set steps [expr {round($steps)}] }
  expr {[tcl::mathfunc::$how $steps] * $step}
}

# Outline
# Cells and SRAMs of the synthesized netlist fill the core to the starting
# utilization, in a rectangle of the given aspect.
set design_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$design_area * 100.0 / $core_utilization}]
set core_width [snap [expr {sqrt($core_area * $core_aspect)}] $site_width ceil]
set core_height [snap [expr {$core_width / $core_aspect}] $row_height ceil]

# Since RTL freeze the outline is fixed. A netlist that fills it by more than
# the tolerance away from the starting utilization stops here rather than
# moving it.
if {[llength $core_size]} {
  lassign $core_size core_width core_height
  set filled [expr {100.0 * $design_area / ($core_width * $core_height)}]
  if {abs($filled - $core_utilization) > $core_utilization_tolerance} {
    error [format "floorplan: the netlist fills %.1f%% of the frozen core of %s um, against %g +- %g%%" \
      $filled $core_size $core_utilization $core_utilization_tolerance]
  }
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

# SRAMs
proc find_instance {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
  }
  if {[llength $found] != 1} { error "SRAM pattern $pattern matches [llength $found] instances" }
  return [lindex $found 0]
}

proc place_sram {inst x y orientation} {
  set x [expr {$::core_x0 + [snap [expr {$x - $::core_x0}] $::site_width floor]}]
  set y [expr {$::core_y0 + [snap [expr {$y - $::core_y0}] $::row_height floor]}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# The window SRAMs sit on the north edge as two facing pairs, each with a
# channel for its interpolator between an even SRAM (MY) and an odd one (R0).
foreach {even_pattern even_orient odd_pattern odd_orient} $window_srams centre $window_pair_centres {
  set even [find_instance $even_pattern]
  set odd [find_instance $odd_pattern]
  set width [expr {double([[$even getMaster] getWidth]) / $dbu}]
  set height [expr {double([[$even getMaster] getHeight]) / $dbu}]
  set left [expr {$core_x0 + $centre * $core_width - $width - $window_channel / 2}]
  set bottom [expr {$core_y1 - $height}]
  place_sram $even $left $bottom $even_orient
  place_sram $odd [expr {$left + $width + $window_channel}] $bottom $odd_orient
}

# The line SRAMs face each other in the south-west corner.
lassign $line_srams west_pattern west_orient east_pattern east_orient
set west [find_instance $west_pattern]
set east [find_instance $east_pattern]
set line_width [expr {double([[$west getMaster] getWidth]) / $dbu}]
place_sram $west $core_x0 $core_y0 $west_orient
place_sram $east [expr {$core_x0 + $line_width + $line_channel}] $core_y0 $east_orient

# Keep-out
# A hard placement blockage, no rows, and routing blockages on the lower
# layers. Straps above them still cross it.
# Its centre is given as a fraction of the die, from the south-west corner,
# and its edges are snapped outwards to the sites and rows.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set half [expr {$keepout_size / 2}]
lassign $keepout_centre keepout_fx keepout_fy
set keepout_cx [expr {$keepout_fx * $die_width - $core_x0}]
set keepout_cy [expr {$keepout_fy * $die_height - $core_y0}]
set keepout_x0 [expr {$core_x0 + [snap [expr {$keepout_cx - $half}] $site_width floor]}]
set keepout_x1 [expr {$core_x0 + [snap [expr {$keepout_cx + $half}] $site_width ceil]}]
set keepout_y0 [expr {$core_y0 + [snap [expr {$keepout_cy - $half}] $row_height floor]}]
set keepout_y1 [expr {$core_y0 + [snap [expr {$keepout_cy + $half}] $row_height ceil]}]
set keepout [list [to_dbu $keepout_x0] [to_dbu $keepout_y0] [to_dbu $keepout_x1] [to_dbu $keepout_y1]]
odb::dbBlockage_create $block {*}$keepout
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout
}

# Rows are cut one row beyond the blockage at the top and bottom, so that no
# rail runs along its edges, where the routing blockage would cut it off.
lassign $keepout kx0 ky0 kx1 ky1
set row_dbu [to_dbu $row_height]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $ky0 - $row_dbu || [$box yMin] >= $ky1 + $row_dbu} continue
  if {[$box xMax] <= $kx0 || [$box xMin] >= $kx1} continue
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set pitch [$row getSpacing]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($kx0 - $x0) / $pitch}]
  set east_sites [expr {($x1 - $kx1) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $row_site $x0 $y $orient HORIZONTAL $west_sites $pitch
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $row_site [expr {$x1 - $east_sites * $pitch}] $y $orient HORIZONTAL $east_sites $pitch
  }
}

# Taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
source $flow_dir/scan.tcl
scan_swap

# Reports
set report [open $reports/2_1_floorplan.rpt w]
puts $report [format "design area %.1f um2 (cells and SRAMs, before the scan swap)" $design_area]
puts $report [format "core %.3f x %.3f um, utilization %.1f %%" $core_width $core_height \
  [expr {100.0 * $design_area / ($core_width * $core_height)}]]
puts $report [format "keep-out %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  puts $report [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $report
report_design_area

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
