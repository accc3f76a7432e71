# Setup, hold and port slacks of a routed database at the periods of an SDC
# pair, on its own extraction, as TSV files for scripts/speed_record.py

set stage_db build/yecla_lce_lp/6_final.odb
if {[info exists ::env(STAGE_DB)] && $::env(STAGE_DB) ne ""} { set stage_db $::env(STAGE_DB) }
read_db $stage_db
set ::clock_tree_built 1
source flow/lp/setup.tcl
read_shift_mode
set block [ord::get_db_block]
if {![$block designIsRouted 0]} { error "speed timing: $stage_db is not routed" }
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set out $::env(SPEED_DIR)
set run $::env(SPEED_RUN)
file mkdir $out
# Setup endpoints under this slack are listed: failing ones by default, and
# those nearest to failing on a layout that meets timing.
set setup_limit 0.0
if {[info exists ::env(SETUP_LIMIT)]} { set setup_limit $::env(SETUP_LIMIT) }
set hold_limit 15.0
if {[info exists ::env(HOLD_LIMIT)]} { set hold_limit $::env(HOLD_LIMIT) }
set swap_pairs 0
if {[info exists ::env(SWAP_PAIRS)]} { set swap_pairs $::env(SWAP_PAIRS) }

# Top-level unit of a path's start or end pin
proc unit_of {pin} {
  if {[get_property $pin is_port]} { return port }
  lindex [split [get_full_name [get_property $pin instance]] .] 0
}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    return [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  return macro
}

proc clock_pin_of {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} { return $pin }
  }
  return ""
}

# One path taken apart: its cells in order, launch and logic delay, wire
# delay and depth. Within a cell, an output after an output (a full adder's
# CON then SN) adds to that cell's delay.
proc path_figures {path side} {
  set points [get_property $path points]
  set start_pin [get_property [lindex $points 0] pin]
  set launch ""
  set launch_latency 0.0
  if {![get_property $start_pin is_port]} {
    set launch [get_property $start_pin instance]
    set clock_pin [clock_pin_of $launch]
    if {$clock_pin ne ""} {
      set launch_latency [get_property $clock_pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
    }
  }
  set launch_delay [expr {$launch eq "" ? 0.0 : [get_property [lindex $points 0] arrival] - $launch_latency}]
  set cells {}
  set buffers 0
  set cell_delay 0.0
  set wire_delay 0.0
  set previous [get_property [lindex $points 0] arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {[get_property $pin is_port] || [get_property $pin direction] eq "input"} {
      set wire_delay [expr {$wire_delay + $step}]
      continue
    }
    set cell_delay [expr {$cell_delay + $step}]
    set inst [get_property $pin instance]
    set name [get_full_name $inst]
    if {[lindex $cells end] ne $name} {
      lappend cells $name
      if {[regexp {^(BUF|HB|INV)} [get_property $inst ref_name]]} { incr buffers }
    }
  }
  set capture_latency 0.0
  set capture_pin [get_property $path endpoint_clock_pin]
  if {$capture_pin ne "" && ![get_property $capture_pin is_port]} {
    set capture_latency [get_property $capture_pin [expr {$side eq "max" ? "arrival_max_rise" : "arrival_min_rise"}]]
  }
  set launch_name [expr {$launch eq "" ? "" : [get_full_name $launch]}]
  dict create launch $launch_name cells $cells depth [llength $cells] buffers $buffers \
    launch_delay $launch_delay cell_delay $cell_delay wire_delay $wire_delay \
    launch_latency $launch_latency capture_latency $capture_latency
}

proc end_name {path} {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]} { return [list [get_full_name $pin] port] }
  list [get_full_name [get_property $pin instance]] [get_property [get_property $pin liberty_port] name]
}

proc start_name {path} {
  set pin [get_property $path startpoint]
  if {[get_property $pin is_port]} { return [get_full_name $pin] }
  get_full_name [get_property $pin instance]
}

proc clock_name {clock} {
  if {$clock eq ""} { return - }
  get_name $clock
}

proc ps {value} { format %.2f $value }

# A query can give one path per path group: the worst of them
proc worst_path {paths} {
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} { set worst $path }
  }
  return $worst
}

proc write_summary {file} {
  set handle [open $file w]
  puts $handle [join {scene setup_wns setup_tns hold_wns hold_tns} \t]
  foreach scene {ss ff shift_ss shift_ff} {
    puts $handle [join [list $scene [ps [worst_slack -max -scene $scene]] [ps [total_negative_slack -max -scene $scene]] \
      [ps [worst_slack -min -scene $scene]] [ps [total_negative_slack -min -scene $scene]]] \t]
  }
  close $handle
}

# Setup endpoints under the limit, functional mode at SS, one line each. Gives their
# count, and the cells of their paths with master, path count and worst slack.
proc write_setup {file} {
  set cell_paths [dict create]
  set handle [open $file w]
  puts $handle [join {slack arrival required start end end_pin start_unit end_unit start_clock end_clock depth buffers
    launch_delay cell_delay wire_delay launch_latency capture_latency slvt lvt rvt cells} \t]
  set rows 0
  foreach path [find_timing_paths -path_delay max -scene ss -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $::setup_limit -sort_by_slack] {
    set slack [get_property $path slack]
    set figures [path_figures $path max]
    lassign [end_name $path] end end_pin
    set start [start_name $path]
    set counts {SLVT 0 LVT 0 RVT 0 macro 0}
    foreach cell [concat [dict get $figures launch] [dict get $figures cells]] {
      if {$cell eq ""} continue
      set master [get_property [get_cells $cell] ref_name]
      dict incr counts [flavour_of $master]
      if {![dict exists $cell_paths $cell]} { dict set cell_paths $cell [list $master 0 $slack] }
      lassign [dict get $cell_paths $cell] master count worst
      dict set cell_paths $cell [list $master [incr count] [expr {min($worst, $slack)}]]
    }
    puts $handle [join [list [ps $slack] [ps [get_property $path arrival]] [ps [get_property $path required]] \
      $start $end $end_pin [unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]] \
      [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
      [dict get $figures depth] [dict get $figures buffers] [ps [dict get $figures launch_delay]] \
      [ps [dict get $figures cell_delay]] [ps [dict get $figures wire_delay]] \
      [ps [dict get $figures launch_latency]] [ps [dict get $figures capture_latency]] \
      [dict get $counts SLVT] [dict get $counts LVT] [dict get $counts RVT] \
      [join [concat [dict get $figures launch] [dict get $figures cells]] ,]] \t]
    incr rows
  }
  # The last line gives the count, so that a cut file can be told from a
  # short one.
  puts $handle "end\t$rows"
  close $handle
  list $rows $cell_paths
}

# SLVT twin of a cell that may take one, else nothing
proc slvt_twin {cell flavours} {
  set master [get_property [get_cells $cell] ref_name]
  if {[flavour_of $master] ni $flavours || [[[ord::get_db_block] findInst $cell] isDoNotTouch]} { return "" }
  set twin [regsub {_(L|R)$} $master _SL]
  expr {[llength [get_lib_cells -quiet */$twin]] ? $twin : ""}
}

write_summary $out/summary_$run.tsv
lassign [write_setup $out/setup_ss_$run.tsv] rows cell_paths
puts "speed timing: $run, $rows failing setup endpoints at SS"

# Cells of the failing paths, once each
set handle [open $out/setup_cells_$run.tsv w]
puts $handle [join {cell master flavour paths worst_slack} \t]
dict for {cell figures} $cell_paths {
  lassign $figures master count worst
  puts $handle [join [list $cell $master [flavour_of $master] $count [ps $worst]] \t]
}
puts $handle "end\t[dict size $cell_paths]"
close $handle

# Hold endpoints under the limit at FF, both modes
set handle [open $out/hold_ff_$run.tsv w]
puts $handle [join {mode slack start end end_pin start_unit end_unit scan_hop depth cell_delay wire_delay
  launch_latency capture_latency launch_master} \t]
set rows 0
foreach {mode scene} {func ff shift shift_ff} {
  foreach path [find_timing_paths -path_delay min -scene $scene -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max $hold_limit -sort_by_slack] {
    set figures [path_figures $path min]
    lassign [end_name $path] end end_pin
    set start [start_name $path]
    set launch [dict get $figures launch]
    set launch_master [expr {$launch eq "" ? "-" : [get_property [get_cells $launch] ref_name]}]
    puts $handle [join [list $mode [ps [get_property $path slack]] $start $end $end_pin \
      [unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]] \
      [expr {$end_pin eq "SI" ? "yes" : "no"}] [dict get $figures depth] [ps [dict get $figures cell_delay]] \
      [ps [dict get $figures wire_delay]] [ps [dict get $figures launch_latency]] \
      [ps [dict get $figures capture_latency]] $launch_master] \t]
    incr rows
  }
}
puts $handle "end\t$rows"
close $handle
puts "speed timing: $run, $rows hold endpoints under $hold_limit ps at FF"

# Port slacks, functional mode: setup at SS and hold at FF
set handle [open $out/ports_$run.tsv w]
puts $handle [join {port direction setup_slack arrival register hold_slack} \t]
set rows 0
foreach port [get_ports {m_axis_* s_axis_* s_axil_*}] {
  set name [get_full_name $port]
  set from [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set setup [worst_path [find_timing_paths $from $port -path_delay max -scene ss]]
  set hold [worst_path [find_timing_paths $from $port -path_delay min -scene ff]]
  if {$setup eq ""} {
    set line [list $name [get_property $port direction] - - -]
  } else {
    set register [expr {$from eq "-from" ? [lindex [end_name $setup] 0] : [start_name $setup]}]
    set line [list $name [get_property $port direction] [ps [get_property $setup slack]] \
      [ps [get_property $setup arrival]] $register]
  }
  lappend line [expr {$hold eq "" ? "-" : [ps [get_property $hold slack]]}]
  puts $handle [join $line \t]
  incr rows
}
puts $handle "end\t$rows"
close $handle

# SRAMs: the worst setup path out of each and into it, at SS
set handle [open $out/sram_$run.tsv w]
puts $handle [join {sram side slack other depth} \t]
set rows 0
foreach sram [get_cells -filter "ref_name == fakeram_256x64" *] {
  set inputs [get_pins -of_objects $sram -filter "direction == input"]
  foreach side {from to} objects [list $sram $inputs] {
    set path [worst_path [find_timing_paths -$side $objects -path_delay max -scene ss]]
    if {$path eq ""} {
      puts $handle [join [list [get_full_name $sram] $side - - -] \t]
    } else {
      set other [expr {$side eq "from" ? [lindex [end_name $path] 0] : [start_name $path]}]
      puts $handle [join [list [get_full_name $sram] $side [ps [get_property $path slack]] $other \
        [dict get [path_figures $path max] depth]] \t]
    }
    incr rows
  }
}
puts $handle "end\t$rows"
close $handle

# Threshold swaps on the worst endpoint of each pair of units
# The cells of the endpoint's worst path that have an SLVT twin take it, and
# again on the next worst path, for up to eight paths or until the endpoint
# passes: first the LVT cells alone, then the RVT ones too if it still fails. The port buffers
# are dont_touch and stay. The endpoint is timed again and the cells are put
# back, so each pair starts from the database as routed. The extraction is
# kept, since a swap keeps footprint and pins.
if {$swap_pairs > 0} {
  set handle [open $out/swap_ss_$run.tsv w]
  puts $handle [join {start_unit end_unit end before lvt_swapped after_lvt rvt_swapped after_all launch_hold_ff_before
    launch_hold_ff_after launch_hold_shift_before launch_hold_shift_after} \t]
  set pairs {}
  set rows 0
  # Worst hold of the paths that a register starts, which a faster register
  # shortens
  proc launch_hold {launch scene} {
    set path [worst_path [find_timing_paths -from [get_cells $launch] -path_delay min -scene $scene]]
    expr {$path eq "" ? "" : [get_property $path slack]}
  }
  proc least {values} {
    set values [lsearch -all -inline -not $values {}]
    expr {[llength $values] ? [ps [tcl::mathfunc::min {*}$values]] : "-"}
  }
  foreach path [find_timing_paths -path_delay max -scene ss -group_path_count 1000000 -endpoint_path_count 1 \
                  -slack_max 0 -sort_by_slack] {
    lassign [end_name $path] end
    set units "[unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]]"
    set pair [regsub -all {\[[0-9]+\]|_fwd|_bwd} $units {}]
    if {$pair in $pairs} continue
    lappend pairs $pair
    set endpoint [get_property $path endpoint]
    set original {}
    set registers {}
    set hold_before {ff {} shift_ff {}}
    set line [concat [split $pair] [list $end [ps [get_property $path slack]]]]
    foreach flavours {{LVT} {LVT RVT}} {
      set swapped 0
      set again [worst_path [find_timing_paths -to $endpoint -path_delay max -scene ss]]
      for {set round 0} {$round < 8 && [get_property $again slack] < 0} {incr round} {
        set figures [path_figures $again max]
        set changed 0
        foreach cell [concat [dict get $figures launch] [dict get $figures cells]] {
          if {$cell eq ""} continue
          set twin [slvt_twin $cell $flavours]
          if {$twin eq ""} continue
          set inst [get_cells $cell]
          if {[clock_pin_of $inst] ne "" && $cell ni $registers} {
            lappend registers $cell
            foreach scene {ff shift_ff} { dict lappend hold_before $scene [launch_hold $cell $scene] }
          }
          if {![dict exists $original $cell]} { dict set original $cell [get_property $inst ref_name] }
          replace_cell $inst $twin
          incr swapped
          incr changed
        }
        set again [worst_path [find_timing_paths -to $endpoint -path_delay max -scene ss]]
        if {!$changed} break
      }
      lappend line $swapped [ps [get_property $again slack]]
    }
    foreach scene {ff shift_ff} {
      lappend line [least [dict get $hold_before $scene]] [least [lmap cell $registers {launch_hold $cell $scene}]]
    }
    dict for {cell master} $original { replace_cell [get_cells $cell] $master }
    puts $handle [join $line \t]
    if {[incr rows] >= $swap_pairs} break
  }
  puts $handle "end\t$rows"
  close $handle
  puts "speed timing: $run, threshold swaps on $rows pairs of units"
}

# Every failing path in SLVT
# Each non-SLVT cell of the four worst paths of every failing endpoint takes
# its SLVT twin, in rounds until no failing path has one left (at most
# eight), with no sizing and no hold repair. The database is not written.
if {[info exists ::env(SWAP_ALL)] && $::env(SWAP_ALL)} {
  set swapped 0
  for {set round 0} {$round < 8} {incr round} {
    set changed 0
    foreach path [find_timing_paths -path_delay max -scene ss -group_path_count 1000000 -endpoint_path_count 4 \
                    -slack_max 0] {
      set figures [path_figures $path max]
      foreach cell [concat [dict get $figures launch] [dict get $figures cells]] {
        if {$cell eq ""} continue
        set twin [slvt_twin $cell {LVT RVT}]
        if {$twin eq ""} continue
        replace_cell [get_cells $cell] $twin
        incr changed
      }
    }
    incr swapped $changed
    puts "speed timing: $run, round [expr {$round + 1}], $changed cells swapped to SLVT"
    if {!$changed} break
  }
  write_summary $out/summary_${run}_slvt.tsv
  lassign [write_setup $out/setup_ss_${run}_slvt.tsv] rows
  set handle [open $out/vt_${run}_slvt.tsv w]
  puts $handle [join {flavour count} \t]
  set counts {SLVT 0 LVT 0 RVT 0}
  foreach inst [$block getInsts] {
    set flavour [flavour_of [[$inst getMaster] getName]]
    if {[dict exists $counts $flavour] && ![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      dict incr counts $flavour
    }
  }
  dict for {flavour count} $counts { puts $handle "$flavour\t$count" }
  puts $handle "swapped\t$swapped"
  puts $handle "end\t4"
  close $handle
  puts "speed timing: $run, $swapped cells of failing paths swapped to SLVT, $rows endpoints still failing"
}
