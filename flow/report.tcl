# Timing and design reports of a stage

proc stage_report {stage} {
  set reports $::reports
  set summary [open $reports/${stage}_summary.rpt w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set setup_wns [worst_slack -max -scene $name]
    set setup_tns [total_negative_slack -max -scene $name]
    set hold_wns [worst_slack -min -scene $name]
    set hold_tns [total_negative_slack -min -scene $name]
    set line [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" \
      $stage $name $setup_wns $setup_tns $hold_wns $hold_tns]
    puts $line
    puts $summary $line
  }
  with_output_to_variable area report_design_area
  puts $summary [string trim $area]
  close $summary

  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} \
    > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -corner ff > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_clock_skew > $reports/${stage}_clocks.rpt
  report_clock_latency >> $reports/${stage}_clocks.rpt
}

# Entries of a report file of congestion or of the router's violations
proc report_entries {path} {
  if {![file exists $path]} { return 0 }
  set handle [open $path]
  set count [regexp -all -line {^violation type} [read $handle]]
  close $handle
  return $count
}
