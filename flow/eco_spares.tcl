# Spare cells after a metal-only change

# Spares of the start layout from its DEF: name -> {master x y orientation}
proc eco_spare_start {def_file} {
  array set orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MYR90 FE MXR90}
  set spares {}
  set file [open $def_file]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)} $line -> name master x y orient]
              && [string match $::spare_prefix* $name]} {
      dict set spares $name [list $master $x $y $orientations($orient)]
    }
  }
  close $file
  if {![dict size $spares]} { error "no spare cells in $def_file" }
  return $spares
}

# A spare is used once its output drives a net or an input has left its
# cluster's tie net. Tie cells are neither.
proc eco_spare_used {inst} {
  if {![regexp "^$::spare_prefix\\d+_" [$inst getName]]} { return 0 }
  regexp {(\d+)_[a-z0-9]+_\d+$} [$inst getName] -> cluster
  set tie $::spare_prefix${cluster}_tie
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && [$net getName] ne $tie} { return 1 }
    } elseif {[[$iterm getMTerm] getName] ne "CLK" && ($net eq "NULL" || [$net getName] ne $tie)} {
      return 1
    }
  }
  return 0
}

# Against the start layout: no spare added, removed, resized or moved, all
# but the flops under dont_touch, and the used ones exactly those that the
# patch lists. Used and free spares are printed by cluster.
proc eco_spare_check {stage start_def listed} {
  set block [ord::get_db_block]
  set start [eco_spare_start $start_def]
  set faults {}
  set loose {}
  set used {}
  array set free {}
  array set taken {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match $::spare_prefix* $name]} continue
    if {![dict exists $start $name]} {
      lappend faults "$name is not in the start layout"
      continue
    }
    lassign [dict get $start $name] master x y orient
    if {[[$inst getMaster] getName] ne $master} {
      lappend faults "$name is [[$inst getMaster] getName], was $master"
    }
    lassign [$inst getLocation] now_x now_y
    if {$now_x != $x || $now_y != $y || [$inst getOrient] ne $orient} {
      lappend faults "$name moved from ($x $y) $orient to ($now_x $now_y) [$inst getOrient]"
    }
    dict unset start $name
    if {![spare_is_flop [$inst getMaster]] && ![$inst isDoNotTouch]} { lappend loose $name }
    if {[[$inst getMaster] getName] eq $::spare_tie} continue
    regexp {(\d+)_[a-z0-9]+_\d+$} $name -> cluster
    if {[eco_spare_used $inst]} {
      lappend used $name
      lappend taken($cluster) $name
    } else {
      incr free($cluster)
    }
  }
  dict for {name place} $start { lappend faults "$name is missing" }
  if {[llength $loose]} { lappend faults "[llength $loose] without dont_touch, such as [lindex $loose 0]" }
  foreach name $used {
    if {$name ni $listed} { lappend faults "$name is used but not in the patch" }
  }
  foreach name $listed {
    if {$name ni $used} { lappend faults "$name is in the patch but not used" }
  }
  foreach cluster [lsort -integer -unique [concat [array names free] [array names taken]]] {
    set names [expr {[info exists taken($cluster)] ? [join $taken($cluster)] : "none"}]
    set count [expr {[info exists free($cluster)] ? $free($cluster) : 0}]
    puts "$stage: spare cluster $cluster: used $names, $count free"
  }
  if {[llength $faults]} { error "$stage: spare cells wrong: [join $faults {; }]" }
  puts "$stage: [llength $used] spare cells used, [tcl::mathop::+ {*}[lmap {cluster count} [array get free] {set count}]] free, none moved or resized"
}
