# Clock tree of release 2.0: 1.4's, with hold repair left to the route stage

read_db $::env(BUILD_DIR)/3_place.odb
source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl
set block [ord::get_db_block]
lp_fences_drop

# SRAM clock pins
# The tree builder would give the SRAMs a tree of their own, clocked well
# ahead of the registers. Their clock pins leave the clock for the build and
# are hung on the register tree afterwards.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm $sram_clock_pin]
  set net [$pin getNet]
  if {$net eq "NULL"} continue
  lappend sram_pins $pin [[lindex [$net getBTerms] 0] getName]
  $pin disconnect
}

# Trees
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew

# Leaf nets of a clock port's tree: those that reach a register's clock pin
# through buffers alone, without a clock gate on the way.
proc clock_leaves {port} {
  set leaves {}
  set queue [list [[$::block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} { lappend queue $output }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers} { lappend leaves $net }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return NULL
}

# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf buffer, so that it is clocked at the leaves'
# level without loading a leaf net.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set index 0
foreach {pin port} $sram_pins {
  lassign [$pin getAvgXY] found x y
  set nearest NULL
  set nearest_distance 0
  foreach net [clock_leaves $port] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$nearest eq "NULL" || $distance < $nearest_distance} {
      set nearest $driver
      set nearest_distance $distance
    }
  }
  set buffer [odb::dbInst_create $block [$nearest getMaster] sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s, beside leaf buffer %s %.1f um away" [[$pin getInst] getName] \
    $sram_clock_pin [$buffer getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
  incr index
}
lp_fences_adopt
detailed_placement

# Small clocks
# The tree builder may leave a clock of a few registers, at a port or behind
# a clock gate, without a buffer, and such a net counts as no tree at all.
# Each gets one buffer.
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [[$block findBTerm [get_full_name $source]] getNet]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}
foreach net $clock_nets {
  if {$net eq "NULL"} continue
  set sinks 0
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr sinks
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { incr buffered }
  }
  if {$sinks <= $small_clock_sinks && !$buffered} {
    set name [$net getName]
    insert_buffer -net $name -buffer_cell [lindex $clock_buffers 0] \
      -buffer_name ${name}_clkbuf -net_name ${name}_buffered
    puts "cts: $name of $sinks registers buffered"
  }
}

# Clock balance
# Paths between the clocks are timed at one core period, so the earlier tree
# is delayed at its root until the mean arrivals at the registers agree to
# half the allowed difference, or until one more buffer would overshoot.
set ::clock_tree_built 1
estimate_parasitics -placement
proc mean_arrivals {} {
  lmap clock {clk_core clk_cfg} { mean_clock_arrival $clock [lindex $::corners 0] }
}
lassign [mean_arrivals] core_mean cfg_mean
set early [expr {$core_mean < $cfg_mean ? "clk_core" : "clk_cfg"}]
set step_delay 0.0
set last ""
for {set step 0} {$step < 20} {incr step} {
  set gap [expr {$early eq "clk_cfg" ? $core_mean - $cfg_mean : $cfg_mean - $core_mean}]
  puts [format "cts: mean arrival clk_core %.1f ps, clk_cfg %.1f ps" $core_mean $cfg_mean]
  if {$gap <= $clock_balance / 2.0 || $gap < $step_delay / 2.0} break
  set root [[$block findBTerm $early] getNet]
  set buffer [insert_buffer -net [$root getName] -buffer_cell [lindex $clock_delay_buffers 0] \
    -buffer_name ${early}_delay$step -net_name ${early}_delay$step]
  set last [$buffer getName]
  estimate_parasitics -placement
  lassign [mean_arrivals] core_next cfg_next
  set step_delay [expr {abs(($core_next - $cfg_next) - ($core_mean - $cfg_mean))}]
  set core_mean $core_next
  set cfg_mean $cfg_next
}

# A step is about 24 ps, so the last delay buffer is then sized for the
# smallest difference that is left.
if {$last ne ""} {
  set best [get_property [get_cells $last] ref_name]
  set best_gap [expr {abs($core_mean - $cfg_mean)}]
  foreach master [lrange $clock_delay_buffers 1 end] {
    replace_cell $last $master
    estimate_parasitics -placement
    lassign [mean_arrivals] core_next cfg_next
    if {abs($core_next - $cfg_next) < $best_gap} {
      set best $master
      set best_gap [expr {abs($core_next - $cfg_next)}]
    }
  }
  replace_cell $last $best
  estimate_parasitics -placement
  puts [format "cts: last delay buffer %s, clocks %.1f ps apart" $best $best_gap]
}

# Scan chains by clock leaf
source $lp_dir/scan_order.tcl
lp_scan_reorder

# Timing repair
# The SDC is read again now that the tree exists, so that the port budgets
# count from the registers' mean arrival, and the shift mode joins it.
read_sdc -mode func $::env(SDC_FILE)
read_shift_mode
unset_dont_use $dont_use_before_tree
set_dont_use $dont_use
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
lp_fences_adopt
detailed_placement
check_placement -verbose

# Scan enable tree
# Repair must not have folded the tree that placement built, or the port
# would drive every SE pin itself.
set queue [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $queue]} {
  set queue [lassign $queue net]
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      incr buffers
      lappend queue [[$inst findITerm Y] getNet]
    }
  }
  set widest [expr {max($widest, $loads)}]
}
puts "cts: scan_en tree of $buffers buffers and inverters, largest fanout $widest"
if {$widest > $scan_enable_max_fanout} {
  error "cts: scan_en drives $widest loads from one net, more than $scan_enable_max_fanout"
}

# Spare cells
# The spare flops must hang on the ungated part of the clk_core tree, where a
# metal-only change finds them clocked like any register.
source $flow_dir/spares.tcl
spare_check cts
lassign [spare_flop_branches] branches faults
puts "cts: [dict get $branches ungated] spare flops on the ungated $spare_clock tree,\
  [dict get $branches gated] behind a clock gate, [dict get $branches other] elsewhere"
if {[llength $faults]} { error "cts: spare flops off the ungated $spare_clock tree: [lrange $faults 0 4]" }

# Reports
estimate_parasitics -placement
report_cts -out_file $reports/4_cts_tree.rpt
lp_gate_enable_report 4_cts
stage_report 4_cts

write_db $build/4_cts.odb
write_def $build/4_cts.def
