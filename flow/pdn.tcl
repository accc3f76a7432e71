# Power grid

read_db $::env(BUILD_DIR)/2_1_floorplan.odb
source [file dirname [info script]]/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails follow the rows, so they stop at the keep-out with them. The straps
# run over the whole core, the keep-out included, and the top two layers are
# the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layers
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer width spacing pitch offset} $straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
set lower M5
foreach {layer width spacing pitch offset} [lrange $straps 5 end] {
  set pair $lower-$layer
  if {[dict exists $cut_pitch $pair]} {
    add_pdn_connect -grid core -layers [list $lower $layer] -cut_pitch [dict get $cut_pitch $pair]
  } else {
    add_pdn_connect -grid core -layers [list $lower $layer]
  }
  set lower $layer
}

# SRAM grid
# The SRAMs' supply pins are M4 stripes across their width. M5 straps at a
# finer pitch pick them up and join the core's M6.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend sram_masters [[$inst getMaster] getName] }
}
# Its halo is half the rows' own, so that the rails next to an SRAM still
# meet core straps.
define_pdn_grid -name sram -macro -cells [lsort -unique $sram_masters] -voltage_domains CORE \
  -halo [lrepeat 4 [expr {$macro_halo / 2}]]
lassign $sram_straps layer width spacing pitch offset
add_pdn_stripe -grid sram -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Sensor corridor
# The strips and the landing are cut between the straps just built, so they
# are found here rather than before the grid. Routing blockages keep the
# block's own wires off them. A strap inside one stops the run, since the
# grid's pitch is fixed and the corridor must then move.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set keepout {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $keepout] != 1} { error "pdn: expected one placement blockage (the keep-out), found [llength $keepout]" }
lassign [lindex $keepout 0] kx0 ky0 kx1 ky1
set die [$block getDieArea]
set centre [expr {($kx0 + $kx1) / 2}]

proc straps_on {layer} {
  set boxes {}
  foreach net {VDD VSS} {
    foreach swire [[$::block findNet $net] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $net]
      }
    }
  }
  return $boxes
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc microns {values} { lmap value $values { format %.3f [expr {double($value) / $::dbu}] } }

set report [open $reports/2_2_corridor.rpt w]
set corridor_x0 {}
set corridor_x1 {}
foreach layer_name $corridor_layers {
  set layer [$tech findLayer $layer_name]
  set width [expr {$corridor_pitches * [$layer getPitch]}]
  set tracks [[$block findTrackGrid $layer] getGridX]
  set x0 [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - ($centre - $width / 2)) < abs($x0 - ($centre - $width / 2))} { set x0 $track }
  }
  set strip [list $x0 [$die yMin] [expr {$x0 + $width}] $ky1]
  set west {}
  set east {}
  foreach strap [straps_on $layer_name] {
    if {[lindex $strap 1] >= $ky1 || [lindex $strap 3] <= [$die yMin]} continue
    if {[overlap $strap $strip]} { error "pdn: a $layer_name strap at [microns [lrange $strap 0 1]] crosses the corridor" }
    if {[lindex $strap 2] <= $x0 && ($west eq "" || [lindex $strap 2] > [lindex $west 2])} { set west $strap }
    if {[lindex $strap 0] >= $x0 + $width && ($east eq "" || [lindex $strap 0] < [lindex $east 0])} { set east $strap }
  }
  if {$west eq "" || $east eq ""} { error "pdn: the $layer_name corridor lacks a strap on one side" }
  odb::dbObstruction_create $block $layer {*}$strip
  lappend corridor_x0 $x0
  lappend corridor_x1 [expr {$x0 + $width}]
  puts $report "corridor $layer_name [microns $strip] between straps at x [microns [lindex $west 2]] and [microns [lindex $east 0]]"
}

# The landing lies across both strips, in the lowest gap between two straps
# that are both inside the keep-out.
set landing_layer [$tech findLayer $corridor_landing_layer]
set rows {}
foreach strap [straps_on $corridor_landing_layer] {
  if {[lindex $strap 1] >= $ky0 && [lindex $strap 3] <= $ky1 && [lindex $strap 0] <= $kx0 && [lindex $strap 2] >= $kx1} {
    lappend rows [list [lindex $strap 1] [lindex $strap 3]]
  }
}
set rows [lsort -integer -index 0 -unique $rows]
set landing {}
foreach lower [lrange $rows 0 end-1] upper [lrange $rows 1 end] {
  if {[lindex $upper 0] - [lindex $lower 1] > [$landing_layer getPitch] * $corridor_pitches / 4} {
    set landing [list [tcl::mathfunc::min {*}$corridor_x0] [lindex $lower 1] [tcl::mathfunc::max {*}$corridor_x1] [lindex $upper 0]]
    break
  }
}
if {$landing eq ""} { error "pdn: no gap between two $corridor_landing_layer straps inside the keep-out" }
odb::dbObstruction_create $block $landing_layer {*}$landing
puts $report "landing $corridor_landing_layer [microns $landing]"
close $report

write_db $build/2_2_pdn.odb
write_def $build/2_2_pdn.def
