# Skew, insertion and balance of the clock trees at the slow corner

read_db $::env(STAGE_DB)
set ::clock_tree_built 1
source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl

# Parasitics: extracted once routed, else estimated from the placement
set clock_net [[[ord::get_db_block] findBTerm clk_core] getNet]
if {[$clock_net getWire] ne "NULL"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

# A sink's arrival is the midpoint of its early and late rising arrival,
# so that the derates do not count as skew. Clock gates are no sinks.
set slow [lindex $corners 0]
set failed 0
set means {}
puts [format "%-10s %6s %10s %10s %10s %10s" clock sinks earliest latest skew mean]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    with_output_to_variable text [list report_arrival -scene $slow -digits 3 $pin]
    if {[regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $arrivals]} {
    puts "$name: no sink with a propagated arrival"
    set failed 1
    continue
  }
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $name $mean
  puts [format "%-10s %6d %10.1f %10.1f %10.1f %10.1f" $name [llength $arrivals] $earliest $latest $skew $mean]
  if {$skew > $clock_skew_limit} {
    puts [format "%s: skew %.1f ps over the limit of %g ps" $name $skew $clock_skew_limit]
    set failed 1
  }
  if {$latest > $clock_insertion_limit} {
    puts [format "%s: insertion %.1f ps over the limit of %g ps" $name $latest $clock_insertion_limit]
    set failed 1
  }
}

if {[dict exists $means clk_core] && [dict exists $means clk_cfg]} {
  set gap [expr {abs([dict get $means clk_core] - [dict get $means clk_cfg])}]
  puts [format "balance of clk_core and clk_cfg: %.1f ps (limit %g ps)" $gap $clock_balance]
  if {$gap > $clock_balance} { set failed 1 }
} else {
  puts "balance of clk_core and clk_cfg: not measured"
  set failed 1
}

puts [expr {$failed ? "clock report: FAIL" : "clock report: pass"}]
exit $failed
