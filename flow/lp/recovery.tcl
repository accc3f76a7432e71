# Power recovery by slack

# Sizes of each cell family and flavour that the flow may use
proc lp_sizes {} {
  set sizes {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {![regexp {^(.+?)x(\d+)(?:p(\d+))?([A-Za-z]*)(_ASAP7_75t_(?:R|L|SL))$} $name -> stem whole part suffix flavour]} continue
      set barred 0
      foreach pattern $::dont_use { if {[string match $pattern $name]} { set barred 1 } }
      if {$barred} continue
      dict lappend sizes "$stem $suffix $flavour" [list [expr {$whole + ($part eq "" ? 0 : "0.$part")}] $name]
    }
  }
  dict map {family list} $sizes { lsort -real -index 0 $list }
}

# One step towards the slowest flavour; once at RVT, one size smaller; scan
# flops straight to x1
proc lp_recovered_master {master} {
  if {[regexp {^(SDFHx)[234](_ASAP7_75t_(?:R|L|SL))$} $master -> family flavour]} { return ${family}1$flavour }
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} { return ${stem}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} { return ${stem}R }
  if {[string match SDF* $master] || [string match DFF* $master]} { return "" }
  if {![regexp {^(.+?)x(\d+)(?:p(\d+))?([A-Za-z]*)(_ASAP7_75t_R)$} $master -> stem whole part suffix flavour]} { return "" }
  set family "$stem $suffix $flavour"
  if {![dict exists $::lp_sizes $family]} { return "" }
  set smaller ""
  foreach entry [dict get $::lp_sizes $family] {
    lassign $entry size name
    if {$name eq $master} { return $smaller }
    set smaller $name
  }
  return ""
}

proc lp_cell_slack {inst} {
  set slack 1e9
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    set value [get_property $pin slack_max]
    if {$value ne "" && $value < $slack} { set slack $value }
  }
  return $slack
}

proc lp_electrical_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# A batch of changes stays if setup keeps the margin in every scene and no
# slew or load limit breaks. Where it does not, the changed cells that now
# lie on a path under the margin go back, until it does.
proc lp_try_batch {changes margin misses} {
  foreach change $changes {
    lassign $change inst old new
    replace_cell $inst $new
  }
  set applied $changes
  for {set pass 0} {$pass < 4} {incr pass} {
    if {[worst_slack -max] >= $margin && [lp_electrical_misses] <= $misses} { return [llength $applied] }
    set still {}
    foreach change $applied {
      lassign $change inst old new
      if {[lp_cell_slack $inst] < $margin || $pass == 3} {
        replace_cell $inst $old
      } else {
        lappend still $change
      }
    }
    set applied $still
  }
  if {[worst_slack -max] >= $margin && [lp_electrical_misses] <= $misses} { return [llength $applied] }
  foreach change $applied {
    lassign $change inst old new
    replace_cell $inst $old
  }
  return 0
}

# Cells whose every path has slack beyond the margin move a flavour slower
# or a size smaller, and scan flops shrink, most slack first. Clock cells, dont_touch cells and
# the given ones stay.
proc lp_recover_power {margin excluded} {
  set block [ord::get_db_block]
  set ::lp_sizes [lp_sizes]
  set keep {}
  foreach inst $excluded { dict set keep [get_full_name $inst] 1 }
  set misses [lp_electrical_misses]
  set start [worst_slack -max]
  for {set round 1} {$round <= $::recovery_rounds} {incr round} {
    set candidates {}
    foreach inst [get_cells *] {
      set name [get_full_name $inst]
      if {[dict exists $keep $name] || [[sta::sta_to_db_inst $inst] isDoNotTouch]} continue
      if {[string match *clkbuf* $name] || [string match *_delay* $name] || [string match clkload* $name]} continue
      set master [get_property $inst ref_name]
      if {[string match ICG* $master]} continue
      set new [lp_recovered_master $master]
      if {$new eq ""} continue
      set slack [lp_cell_slack $inst]
      if {$slack < $margin} continue
      lappend candidates [list $slack $inst $master $new]
    }
    set candidates [lsort -real -decreasing -index 0 $candidates]
    puts "recovery: round $round, [llength $candidates] candidates"
    set kept 0
    for {set index 0} {$index < [llength $candidates]} {incr index 1000} {
      set batch [lmap entry [lrange $candidates $index [expr {$index + 999}]] { lrange $entry 1 3 }]
      incr kept [lp_try_batch $batch $margin $misses]
    }
    puts [format "recovery: round %d, %d of %d cells changed, setup %.1f ps" $round $kept [llength $candidates] [worst_slack -max]]
    if {!$kept} break
  }
  puts [format "recovery: setup %.1f ps before, %.1f ps after" $start [worst_slack -max]]
}
