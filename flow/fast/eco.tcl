# Timing ECO of release 2.0 on the routed database: threshold swaps alone
# An incremental route would move neighbours and clock trunks after the last
# hold repair, so cells only change flavour, which keeps footprint and pins.
# A faster cell is also faster at the fast corner, so each swap stays only
# while hold at FF keeps the floor in both modes.

read_db $::env(BUILD_DIR)/5_route.odb
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/report.tcl
set block [ord::get_db_block]

read_shift_mode
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

proc fast_hold {} {
  expr {min([worst_slack -min -scene ff], [worst_slack -min -scene shift_ff])}
}

set setup_slack [worst_slack -max]
set hold_slack [fast_hold]
puts [format "eco: setup %.1f ps, hold at FF %.1f ps (func %.1f, shift %.1f)" $setup_slack $hold_slack \
  [worst_slack -min -scene ff] [worst_slack -min -scene shift_ff]]
if {$setup_slack >= $setup_margin} {
  puts "eco: nothing to repair"
  write_db $build/5_eco.odb
  write_def $build/5_eco.def
  stage_report 5_eco
  exit
}

# Cells before the swaps
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth] [$inst getLocation]]
}

repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_cell_moves
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# Anything but a swap in place stops the stage.
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} { error "eco: $name was added" }
  lassign [dict get $before $name] master width location
  if {[list $width $location] ne [list [[$inst getMaster] getWidth] [$inst getLocation]]} {
    error "eco: $name changed its footprint or place"
  }
  if {$master ne [[$inst getMaster] getName]} { lappend swapped [list $name $master] }
}
if {[llength [$block getInsts]] != [dict size $before]} { error "eco: cells were removed" }
puts [format "eco: %d cells swapped, setup %.1f ps, hold at FF %.1f ps" [llength $swapped] [worst_slack -max] [fast_hold]]

# Hold at FF in both modes
# Swaps on a path whose hold falls under the floor go back, those with the
# least hold first, until the floor holds.
set floor [expr {min($eco_hold_floor, $hold_slack)}]
proc fast_cell_hold {name} {
  set slack 1e9
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set value [get_property $pin slack_min]
    if {$value ne "" && $value < $slack} { set slack $value }
  }
  return $slack
}
set restored 0
for {set pass 0} {$pass < 4 && [fast_hold] < $floor} {incr pass} {
  set still {}
  foreach entry $swapped {
    lassign $entry name master
    if {[fast_cell_hold $name] < $floor} {
      replace_cell $name $master
      incr restored
    } else {
      lappend still $entry
    }
  }
  set swapped $still
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
}
if {[fast_hold] < $floor} {
  error [format "eco: hold at FF %.1f ps under the floor of %.1f ps after restoring %d swaps" [fast_hold] $floor $restored]
}
puts [format "eco: %d swaps kept, %d restored for hold; setup %.1f ps, hold at FF func %.1f ps, shift %.1f ps" \
  [llength $swapped] $restored [worst_slack -max] [worst_slack -min -scene ff] [worst_slack -min -scene shift_ff]]

write_db $build/5_eco.odb
write_def $build/5_eco.def
stage_report 5_eco
