# Timing and design reports of a stage

proc stage_report {stage} {
  set reports $::reports
  set summary [open $reports/${stage}_summary.rpt w]
  foreach corner $::corners {
    set setup_wns [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold_wns [worst_slack -min -corner $corner]
    set hold_tns [total_negative_slack -min -corner $corner]
    set line [format "%s %s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" \
      $stage $corner $setup_wns $setup_tns $hold_wns $hold_tns]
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
