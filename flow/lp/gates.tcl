# Clock gates beside the registers they clock

# The placer puts a gate by its enable, up to 100 um from its registers, and
# the wire from the tree to the gate toggles on every edge. Each gate that
# lies further than gate_move_min from the middle of its registers is moved
# there before the tree is built, and legalised with the rest.
proc lp_gates_to_registers {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set moved 0
  set distance 0.0
  foreach inst [$::block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} continue
    set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$inst getLocation] gx gy
    set away [expr {double(abs($cx - $gx) + abs($cy - $gy)) / $dbu}]
    if {$away < $::gate_move_min} continue
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    incr moved
    set distance [expr {$distance + $away}]
  }
  puts [format "gates: %d clock gates moved to their registers, %.0f um in all" $moved $distance]
}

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
