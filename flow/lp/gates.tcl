# Clock gates' enable paths

# Worst paths into the gates' enables at the first corner
proc lp_gate_enable_report {stage} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input"]
  set enables {}
  foreach pin $pins {
    if {[get_property $pin lib_pin_name] eq "ENA"} { lappend enables $pin }
  }
  report_checks -path_delay max -to $enables -group_path_count 10 -endpoint_path_count 1 \
    > $::reports/${stage}_gate_enables.rpt
  set slacks {}
  foreach line [split [read [set file [open $::reports/${stage}_gate_enables.rpt]]] \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} { lappend slacks $slack }
  }
  close $file
  puts "gates: [llength $enables] enables, worst slacks of $stage (ps): [lrange [lsort -real $slacks] 0 4]"
}
