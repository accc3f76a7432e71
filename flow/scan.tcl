# Scan flops and chains

proc scan_swap {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_flops $master]} continue
    # Reset synchronizer stages stay plain flops. A scan mux ahead of the
    # first stage eats into its settling time, and in a chain each stage
    # would drive a flop other than the next stage.
    if {[scan_exempt $inst]} continue
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $::scan_flops $master]] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
  }

  # Any flop left over, the synchronizer stages aside, has no scan twin.
  set plain {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match DHL* $master] && ![string match DLL* $master]} continue
    if {![scan_exempt $inst]} { lappend plain "[$inst getName] ($master)" }
  }
  if {[llength $plain]} { error "scan: flops without a scan twin: [lrange $plain 0 9]" }
  puts "scan: $swapped flops swapped to SDFH"
}

proc scan_exempt {inst} {
  foreach pattern $::scan_exempt {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# Clock port that a clock pin hangs on, through buffers, inverters and
# clock gates.
proc scan_clock_of {net} {
  upvar #0 scan_clock_cache cache
  set key [$net getName]
  if {[info exists cache($key)]} { return $cache($key) }
  set clock ""
  foreach bterm [$net getBTerms] { set clock [$bterm getName] }
  if {$clock eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set clock [scan_clock_of [$input getNet]]
          break
        }
      }
    }
  }
  set cache($key) $clock
  return $clock
}

# Serpentine order over bands of the core, so that consecutive stretches of
# the order are compact regions.
proc scan_serpentine {insts bands} {
  set core [[ord::get_db_block] getCoreArea]
  set band_height [expr {double([$core dy]) / $bands}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {min($bands - 1, int(($y - [$core yMin]) / $band_height))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc scan_net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# A port net that synthesis tied low loses its tie cells and buffers.
proc scan_free_port {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} return
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} break
    set next "NULL"
    if {$driver ne "NULL"} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} { set next [$input getNet] }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Chains are cut from one serpentine order of the clk_core flops and are as
# long as each other to one flop. clk_cfg flops fill the last chains from
# their head; where a chain holds both, a DLLx1 on clk_cfg sits between. Only
# SDFH flops join, so no chain starts or ends on a reset synchronizer stage.
proc scan_stitch {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core_flops {}
  set cfg_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [scan_clock_of [[$inst findITerm CLK] getNet]]
    switch -- $clock {
      clk_core { lappend core_flops $inst }
      clk_cfg { lappend cfg_flops $inst }
      default { error "scan: [$inst getName] is clocked by '$clock'" }
    }
  }
  set chains $::scan_chains
  set total [expr {[llength $core_flops] + [llength $cfg_flops]}]
  set bands [expr {2 * $chains}]
  set core_flops [scan_serpentine $core_flops $bands]
  set cfg_flops [scan_serpentine $cfg_flops $bands]

  set lengths {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    lappend lengths [expr {$total / $chains + ($chain < $total % $chains)}]
  }
  set cfg_left [llength $cfg_flops]
  set members {}
  for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set take [expr {min($cfg_left, [lindex $lengths $chain])}]
    dict set members $chain cfg [lrange $cfg_flops [expr {$cfg_left - $take}] [expr {$cfg_left - 1}]]
    incr cfg_left -$take
  }
  set next 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set take [expr {[lindex $lengths $chain] - [llength [dict get $members $chain cfg]]}]
    dict set members $chain core [lrange $core_flops $next [expr {$next + $take - 1}]]
    incr next $take
  }

  set lockup_master [$db findMaster $::scan_lockup]
  set gate_master [$db findMaster $::scan_out_gate]
  set scan_mode [[$block findBTerm scan_mode] getNet]
  set cfg_clock [$block findNet clk_cfg]
  set record [open $::build/scan_chains.txt w]
  set latches 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set cfg [dict get $members $chain cfg]
    set core [dict get $members $chain core]
    set order $cfg
    if {[llength $cfg] && [llength $core]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_$chain]
      [$latch findITerm CLK] connect $cfg_clock
      lassign [[lindex $cfg end] getLocation] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      lappend order $latch
      incr latches
    }
    lappend order {*}$core

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set from [$scan_in getNet]
    if {$from eq "NULL"} {
      set from [odb::dbNet_create $block "scan_in\[$chain\]"]
      $scan_in connect $from
    }
    set names {}
    foreach inst $order {
      set is_latch [string match DLL* [[$inst getMaster] getName]]
      [$inst findITerm [expr {$is_latch ? "D" : "SI"}]] connect $from
      set output [$inst findITerm [expr {$is_latch ? "Q" : "QN"}]]
      set from [scan_net_of $output "scan_chain_${chain}_[llength $names]"]
      lappend names [$inst getName]
    }
    # The chain leaves through an AND with scan_mode, so that scan_out is 0 in
    # functional mode, as in the RTL, and not the last flop's unreset state.
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    [$gate findITerm A] connect $from
    [$gate findITerm B] connect $scan_mode
    lassign [[lindex $order end] getLocation] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    scan_free_port $scan_out
    set from [odb::dbNet_create $block "scan_out\[$chain\]"]
    [$gate findITerm Y] connect $from
    $scan_out connect $from
    puts $record "chain $chain [llength $cfg] clk_cfg [llength $core] clk_core"
    foreach name $names { puts $record "  $name" }
  }
  close $record
  puts "scan: $total flops in $chains chains of [lindex $lengths end] to [lindex $lengths 0], $latches lockup latches"
}

# The enable reaches every SE pin through a tree of buffers, each driving a
# compact group of pins.
proc scan_enable_tree {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::scan_enable_buffer]
  set root [$block findNet scan_en]
  set level 0
  while {1} {
    set sinks {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] <= $::scan_enable_fanout} break
    set located [lmap iterm $sinks { list [$iterm getInst] $iterm }]
    set by_inst [dict create {*}[concat {*}$located]]
    set ordered [scan_serpentine [dict keys $by_inst] [expr {2 * $::scan_chains}]]
    set groups [expr {([llength $ordered] + $::scan_enable_fanout - 1) / $::scan_enable_fanout}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $ordered [expr {$group * $::scan_enable_fanout}] [expr {($group + 1) * $::scan_enable_fanout - 1}]]
      set buffer [odb::dbInst_create $block $master scan_en_buf_${level}_$group]
      set net [odb::dbNet_create $block scan_en_${level}_$group]
      set sx 0
      set sy 0
      foreach inst $members {
        set iterm [dict get $by_inst $inst]
        $iterm disconnect
        $iterm connect $net
        lassign [$inst getLocation] x y
        incr sx $x
        incr sy $y
      }
      [$buffer findITerm Y] connect $net
      [$buffer findITerm A] connect $root
      $buffer setLocation [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]
      $buffer setPlacementStatus PLACED
    }
    incr level
  }
  puts "scan: scan_en tree of $level levels"
}
