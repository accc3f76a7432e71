# Timing view and parasitics of one corner (VIEW_CORNER)

read_db $::env(BUILD_DIR)/6_final.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
set corner [lindex $corners 0]

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/${design}_$corner.spef
read_spef -corner $corner $build/views/${design}_$corner.spef
write_timing_model -corner $corner -library_name ${design}_$corner $build/views/${design}_$corner.lib

# Clock arrival at the register that the port budgets count from, early and
# late, so that the view can be timed outside the block against the same
# budgets
set handle [open $build/views/${design}_$corner.arrival w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set reference [lindex [at_mean_arrival $name] end]
  with_output_to_variable text { report_arrival -digits 6 $reference }
  if {![regexp "\\($name \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
    error "views: no rising arrival of $name at [get_full_name $reference]"
  }
  puts $handle [format "%s %s %.6f %.6f" $name [get_full_name $reference] $early $late]
}
close $handle
