# Clock insertion and leakage of a routed database at one corner (VIEW_CORNER)

read_db $::env(STAGE_DB)
set ::clock_tree_built 1
# The flow's set-up knows the slow and fast corners only. The kit's typical
# libraries follow the same names, so the typical corner is added here, and
# the set-up's own corner list leaves it in place.
set corner_tag(tt) TT
source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
set corner [lindex $corners 0]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set lines {}
set failed 0
set found {}

# Insertion from each clock port to its registers' clock pins, taken as the
# midpoint of the early and late rising arrival as in the tree report.
# Clock gates are no sinks.
lappend lines [format "%-10s %6s %10s %10s %10s" clock sinks earliest latest mean]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  dict set found $name 1
  if {![llength $arrivals]} {
    lappend lines "$name: no sink with a propagated arrival"
    set failed 1
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set latest [tcl::mathfunc::max {*}$arrivals]
  lappend lines [format "%-10s %6d %10.1f %10.1f %10.1f" $name [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] $latest $mean]
  # A database without a finished tree gives arrivals far above it.
  if {$latest > $clock_insertion_limit} {
    lappend lines [format "%s: insertion %.1f ps over the tree limit of %g ps" $name $latest $clock_insertion_limit]
    set failed 1
  }
}

foreach name {clk_core clk_cfg} {
  if {![dict exists $found $name]} {
    lappend lines "$name: no such clock in the constraints"
    set failed 1
  }
}

# Leakage by cell group
# Only leakage is read here, because the switching figures of this report
# rest on default activities and not on a workload.
with_output_to_variable text [list report_power -corner $corner -digits 4]
set leakage {}
foreach group {Sequential Combinational Clock Macro Total} {
  if {[regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\[-0-9.eE+\]+)\\s" $text -> watts]} {
    dict set leakage $group [expr {$watts * 1e3}]
  } else {
    lappend lines "leakage: no $group row in the power report"
    set failed 1
  }
}
if {[dict exists $leakage Total] && [dict exists $leakage Macro]} {
  set cells [expr {[dict get $leakage Total] - [dict get $leakage Macro]}]
  if {$cells <= 0} {
    lappend lines "leakage: none found in the standard cells"
    set failed 1
  }
  lappend lines [format "leakage    cells %.4f mW, SRAMs %.4f mW, total %.4f mW" \
    $cells [dict get $leakage Macro] [dict get $leakage Total]]
}

puts [join $lines \n]
if {$failed} {
  puts "handoff figures $corner: FAIL"
  exit 1
}
set report [open $reports/handoff_$corner.txt w]
puts $report "corner $corner"
puts $report [join $lines \n]
close $report
puts "handoff figures $corner: done"
