# Final database, netlist and abstract of the metal-only change

# The routed DEF goes into a fresh session with the kit's LEFs, as the
# routing stage read its own.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(BUILD_DIR)/6_2_patch_route.def
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl
read_shift_mode
file mkdir $build/views
set block [ord::get_db_block]

# Spares under dont_touch again
# A DEF holds no dont_touch, so every spare cell but the flops, used or
# free, and the tie nets get it back as placement gave it.
source $flow_dir/spares.tcl
set protected {}
foreach inst [$block getInsts] {
  if {[string match $spare_prefix* [$inst getName]] && ![spare_is_flop [$inst getMaster]]} {
    lappend protected [$inst getName]
  }
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}*_tie [$net getName]]} { lappend protected [$net getName] }
}
set_dont_touch $protected
puts "eco_final: dont_touch on [llength $protected] spare cells and tie nets"

# Spare checks
# 1.1's check still holds, as no cell was added, removed or moved. The
# change's own check, from ECO_SPARE_SCRIPT, holds the used spares against
# the patch's list and counts the free ones by cluster.
spare_check eco_final
set eco_spares $::env(ECO_SPARE_SCRIPT)
if {![file exists $eco_spares]} {
  error "eco_final: no spare check of the change ($eco_spares)"
}
source $eco_spares
set listed {}
set handle [open $::env(ECO_PATCH)]
foreach line [split [read $handle] \n] {
  set fields [split $line \t]
  if {[lindex $fields 0] eq "spare"} { lappend listed [lindex $fields 1] }
}
close $handle
eco_spare_check eco_final $::env(ECO_START_DEF) $listed

# Layout and netlist
# Fill and taps have no logic and are left out of the netlist.
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP* TAPCELL*}] $build/6_final.v
write_abstract_lef $build/views/$design.lef
write_sdc $build/views/$design.sdc

# Timing on extracted wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
stage_report 6_final
