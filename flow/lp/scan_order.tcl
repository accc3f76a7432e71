# Scan chains reordered by clock leaf

# Once the tree is built, each chain keeps its flops, its head and its tail,
# and the flops between are taken leaf by leaf: a leaf's flops follow each
# other in the order that they had, and the leaves in the order of their
# middle flop. A scan connection between flops of one leaf has next to no
# skew, so it needs no hold cells.
proc lp_scan_reorder {} {
  set block [ord::get_db_block]
  file rename -force $::build/scan_chains.txt $::build/scan_chains_placed.txt
  set handle [open $::build/scan_chains_placed.txt]
  set chains {}
  set headers {}
  set chain -1
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} {
      dict set headers $chain $line
      continue
    }
    dict lappend chains $chain [string trim $line]
  }
  close $handle

  set record [open $::build/scan_chains.txt w]
  set moved 0
  set removed 0
  set same_before 0
  set same_after 0
  dict for {chain names} $chains {
    set insts [lmap name $names { $block findInst $name }]
    # The clk_cfg part, the lockup latch, the head and the tail stay.
    set core_start 0
    for {set index 0} {$index < [llength $insts]} {incr index} {
      if {[string match DLL* [[[lindex $insts $index] getMaster] getName]]} { set core_start [expr {$index + 1}] }
    }
    set head [expr {max($core_start, 1)}]
    set body [lrange $insts $head end-1]
    if {[llength $body] < 3} continue

    set by_leaf {}
    set order 0
    foreach inst $body {
      dict lappend by_leaf [[[$inst findITerm CLK] getNet] getName] [list $order $inst]
      incr order
    }
    set leaves {}
    dict for {leaf members} $by_leaf {
      set middle [lindex [lindex $members [expr {[llength $members] / 2}]] 0]
      lappend leaves [list $middle $leaf]
    }
    set reordered {}
    foreach entry [lsort -integer -index 0 $leaves] {
      foreach member [dict get $by_leaf [lindex $entry 1]] { lappend reordered [lindex $member 1] }
    }
    set new [concat [lrange $insts 0 [expr {$head - 1}]] $reordered [list [lindex $insts end]]]

    # Same-leaf connections before and after
    foreach list [list $insts $new] counter {same_before same_after} {
      for {set index 1} {$index < [llength $list]} {incr index} {
        set a [[[lindex $list [expr {$index - 1}]] findITerm CLK] getNet]
        set b [[[lindex $list $index] findITerm CLK] getNet]
        if {$a eq $b} { incr $counter }
      }
    }

    # Rewire the scan inputs from the head on. Buffers that repair put on
    # the old connections are left without loads and go.
    for {set index $head} {$index < [llength $new]} {incr index} {
      set inst [lindex $new $index]
      set previous [lindex $new [expr {$index - 1}]]
      set is_latch [string match DLL* [[$previous getMaster] getName]]
      set output [$previous findITerm [expr {$is_latch ? "Q" : "QN"}]]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_r$index"]
        $output connect $net
      }
      set input [$inst findITerm SI]
      set old [$input getNet]
      if {$old eq $net} continue
      $input disconnect
      $input connect $net
      incr moved
      incr removed [lp_scan_drop_dangling $old]
    }
    puts $record [dict get $headers $chain]
    foreach inst $new { puts $record "  [$inst getName]" }
  }
  close $record
  puts "scan: $moved scan inputs rewired, $removed buffers left without loads removed,\
    same-leaf connections $same_before before and $same_after after"
}

# A net left without loads, and the buffers that drove only it
proc lp_scan_drop_dangling {net} {
  set removed 0
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} break
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set master [[$driver getMaster] getName]
    if {![string match BUF* $master] && ![string match INV* $master]} {
      # A flop's own output net stays.
      break
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
  return $removed
}
