# Timing view and parasitics of one corner (VIEW_CORNER)

read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set corner [lindex $corners 0]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/${design}_$corner.spef
read_spef -corner $corner $build/views/${design}_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $build/views/${design}_$corner.lib
