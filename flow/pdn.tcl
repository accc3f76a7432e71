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

write_db $build/2_2_pdn.odb
write_def $build/2_2_pdn.def
