# The block's timing view of one corner (VIEW_CORNER), timed as a cell in a wrapper

set design $::env(DESIGN)
set corner $::env(VIEW_CORNER)
set handoff $::env(HANDOFF_DIR)
set work $::env(VIEW_TIMING_DIR)
set platform $::env(PLATFORM_DIR)
array set corner_tag {ss SS ff FF}

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $handoff/$design.lef
# The SDC's driving cell, of the same corner
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$corner_tag($corner)_nldm_220122.lib.gz
read_liberty $handoff/${design}_$corner.lib
read_verilog $work/${design}_wrapper.v
link_design ${design}_wrapper

# Port budgets
# The block's SDC counts them from the clock's arrival at a register near
# the mean, which the view's own session recorded. That arrival is given to
# the ideal clock. The timer then places the view's clock pin that much less
# the view's own insertion delay, so that the registers inside see about the
# same arrival, as they do in the block.
set handle [open $env(VIEW_ARRIVAL)]
foreach line [split [string trim [read $handle]] \n] {
  lassign $line clock reference early late
  set arrival($clock) [list $early $late]
}
close $handle

proc at_mean_arrival {clock} {
  lassign $::arrival($clock) early late
  set_clock_latency -min $early [get_clocks $clock]
  set_clock_latency -max $late [get_clocks $clock]
  list -clock $clock
}
read_sdc $work/${design}_func.sdc

# Port slacks
# One line a port and side: the slack, the data's arrival at the port or at
# the block's pin, and the required time, in ps from the clock's edge.
proc port_line {handle port side path} {
  if {$path eq ""} {
    puts $handle [join [list $port $side - - -] \t]
    return
  }
  set arrival [get_property [lindex [get_property $path points] end] arrival]
  set slack [get_property $path slack]
  puts $handle [join [list $port $side [format %.2f $slack] [format %.2f $arrival] \
    [format %.2f [expr {$arrival + $slack * ($side eq "max" ? 1 : -1)}]]] \t]
}

set handle [open $work/ports_$corner.tsv w]
puts $handle [join {port side slack arrival required} \t]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[get_property $port direction] eq "input"} {
    foreach side {max min} {
      port_line $handle $name $side [find_timing_paths -from $port -path_delay $side]
    }
  } else {
    foreach side {max min} {
      port_line $handle $name $side [find_timing_paths -to $port -path_delay $side]
    }
  }
}
close $handle
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded > $work/setup_$corner.rpt
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded > $work/hold_$corner.rpt
check_setup -verbose > $work/check_setup_$corner.rpt
