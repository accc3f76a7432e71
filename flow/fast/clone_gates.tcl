# Clock gate clones

# Sinks of a gate's output, with their places in um
proc fast_gate_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend sinks [list $iterm [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
  }
  return $sinks
}

proc fast_spread {sinks} {
  set xs [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -real [lmap sink $sinks { lindex $sink 2 }]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

# Clusters of sinks: equal slices along the wider side to start, then a few
# rounds of moving each sink to its nearest centre
proc fast_clusters {sinks count} {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -real -index $wide $sinks]
  set size [expr {double([llength $sorted]) / $count}]
  set centres {}
  for {set index 0} {$index < $count} {incr index} {
    set slice [lrange $sorted [expr {int($index * $size)}] [expr {int(($index + 1) * $size) - 1}]]
    lappend centres [fast_centre $slice]
  }
  for {set round 0} {$round < 8} {incr round} {
    set groups [lrepeat $count {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set best 0
      set best_distance 1e18
      for {set index 0} {$index < $count} {incr index} {
        lassign [lindex $centres $index] cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} { set best $index; set best_distance $distance }
      }
      lset groups $best [concat [lindex $groups $best] [list $sink]]
    }
    set groups [lmap group $groups { if {![llength $group]} continue; set group }]
    set centres [lmap group $groups { fast_centre $group }]
    set count [llength $groups]
  }
  return $groups
}

proc fast_centre {sinks} {
  set sx 0.0
  set sy 0.0
  foreach sink $sinks { set sx [expr {$sx + [lindex $sink 1]}]; set sy [expr {$sy + [lindex $sink 2]}] }
  list [expr {$sx / [llength $sinks]}] [expr {$sy / [llength $sinks]}]
}

# Each gate whose sinks spread over more than span um gets a clone for each
# further cluster of them, down to min_sinks a cluster. A clone shares the
# gate's clock, enable and test enable, and sits at the middle of its sinks.
proc fast_clone_gates {span min_sinks} {
  set block [ord::get_db_block]
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match ICG* [$master getName]]} continue
    set output [$inst findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set sinks [fast_gate_sinks $net]
    set spread [fast_spread $sinks]
    set count [expr {min(int(ceil($spread / $span)), [llength $sinks] / $min_sinks)}]
    if {$count < 2} continue
    set groups [fast_clusters $sinks $count]
    if {[llength $groups] < 2} continue
    set name [$inst getName]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block $master ${name}_clone$index]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set clone_net [odb::dbNet_create $block [$net getName]_clone$index]
      $clone_net setSigType CLOCK
      [$clone findITerm GCLK] connect $clone_net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $clone_net
      }
      lassign [fast_centre $group] cx cy
      $clone setLocation [expr {round($cx * $::dbu)}] [expr {round($cy * $::dbu)}]
      $clone setPlacementStatus PLACED
      incr clones
    }
    puts [format "clones: %s, %d sinks over %.1f um, %d clones" $name [llength $sinks] $spread $index]
    incr gates
  }
  puts "clones: $clones clones of $gates gates"
}
