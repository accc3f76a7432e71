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

# Clock port of a clock net, and whether a clock gate lies on the way, as
# {port gated}, through buffers, inverters and clock gates
proc branch_of {net} {
  upvar #0 branch_cache cache
  set key [$net getName]
  if {[info exists cache($key)]} { return $cache($key) }
  set branch {"" 0}
  foreach bterm [$net getBTerms] { set branch [list [$bterm getName] 0] }
  foreach iterm [$net getITerms] {
    if {[lindex $branch 0] ne "" || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    set gate [string match ICG* $master]
    if {!$gate && ![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
    set input [$driver findITerm [expr {$gate ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
    lassign [branch_of [$input getNet]] port gated
    set branch [list $port [expr {$gated || $gate}]]
  }
  set cache($key) $branch
  return $branch
}

# A sink's arrival is the midpoint of its early and late rising arrival,
# so that the derates do not count as skew. Clock gates are no sinks.
# Spare flops are sinks like any register, and each must sit on the ungated
# part of its clock's tree.
set block [ord::get_db_block]
set slow [lindex $corners 0]
set failed 0
set means {}
puts [format "%-10s %6s %8s %6s %10s %10s %10s %10s" clock sinks ungated spares earliest latest skew mean]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals {}
  set ungated 0
  set spares 0
  set stray {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set inst [$block findInst [get_full_name $cell]]
    set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
    lassign [branch_of $net] port gated
    set free [expr {$port eq $name && !$gated}]
    incr ungated $free
    if {[string match $spare_prefix* [$inst getName]]} {
      incr spares
      if {!$free} { lappend stray [$inst getName] }
    }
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
  puts [format "%-10s %6d %8d %6d %10.1f %10.1f %10.1f %10.1f" $name [llength $arrivals] $ungated $spares \
    $earliest $latest $skew $mean]
  if {[llength $stray]} {
    puts "$name: [llength $stray] spare flops behind a clock gate or off the port, such as [lrange $stray 0 2]"
    set failed 1
  } elseif {$name eq $spare_clock && !$spares} {
    puts "$name: no spare flop among the sinks"
    set failed 1
  }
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
