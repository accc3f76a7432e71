# Worst paths into the clock gates' enables of a routed database, at SS, on
# the extraction of its views: every gate, then the gates of a gate table

read_db $::env(STAGE_DB)
source flow/lp/setup.tcl
set block [ord::get_db_block]
read_spef -corner ss $::env(SPEF)
set_propagated_clock [all_clocks]
lp_gate_enable_report $::env(STAGE)

# Gates of the table, by path with [] for any index
set patterns {}
set handle [open $::env(GATE_TABLE)]
gets $handle header
set column [lsearch [split $header \t] gate_instance]
if {$column < 0} { error "gate enables: $::env(GATE_TABLE) has no gate_instance column" }
while {[gets $handle line] >= 0} {
  set gate [lindex [split $line \t] $column]
  if {$gate eq "-" || [string match "joins *" $gate]} continue
  foreach path [split $gate ,] {
    lappend patterns "^[string map {. \\. \[\] {\[[0-9]+\]}} $path]\\.u_icg\$"
  }
}
close $handle
set enables {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
  set name [get_full_name $cell]
  foreach pattern $patterns {
    if {[regexp $pattern $name]} {
      lappend enables [get_pins -of_objects $cell -filter "direction == input && lib_pin_name == ENA"]
      break
    }
  }
}
if {![llength $enables]} { error "gate enables: no gate of $::env(GATE_TABLE) in the database" }
report_checks -path_delay max -to $enables -group_path_count 5 -endpoint_path_count 1 \
  > $reports/$::env(STAGE)_new_gate_enables.rpt
set slacks {}
set file [open $reports/$::env(STAGE)_new_gate_enables.rpt]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} { lappend slacks $slack }
}
close $file
puts "gates: [llength $enables] enables of the gate table, worst slacks (ps): [lrange [lsort -real $slacks] 0 4]"
