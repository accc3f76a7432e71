# Final database, netlist and abstract

read_db $::env(BUILD_DIR)/5_eco.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl
file mkdir $build/views

source $flow_dir/spares.tcl
spare_check final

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
