# Power of a layout stage at TT, with the activity of a sign-off run's workload

set platform $::env(PLATFORM_DIR)
set libs $platform/lib/NLDM
set_thread_count $::env(THREADS)
suppress_message STA 1212

foreach vt {RVT LVT SLVT} {
  foreach lib [list SEQ_${vt}_TT_nldm_220123.lib INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz \
                    AO_${vt}_TT_nldm_211120.lib.gz OA_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $libs/asap7sc7p5t_$lib
  }
}
read_liberty $libs/fakeram_256x64.lib
read_db $::env(STAGE_DB)
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Routed stages are extracted, placed ones estimated from placement.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set parasitics $::env(SPEF)
} elseif {[[ord::get_db_block] designIsRouted 0]} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics extracted
} else {
  estimate_parasitics -placement
  set parasitics placement
}

# Activity by pin name. Pins that the run did not see, such as new buffers,
# take what the timer propagates from their inputs.
# Only the file's values are read; its own loop calls the timer's internals.
namespace eval ::so {}
set handle [open $::env(ACTIVITY)]
while {[gets $handle line] >= 0} {
  if {[string match {set "::so::activity(*} $line]} { eval $line }
}
close $handle
set_cmd_units -time ns
set annotated 0
set missing 0
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
    incr annotated
  } else {
    incr missing
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {}} [get_full_name $port]]
  if {[info exists ::so::activity($name)]} {
    lassign $::so::activity($name) density duty
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
puts "power: $annotated pins annotated, $missing propagated, parasitics $parasitics"

# Groups, and the standard cells apart from the SRAMs
set groups {}
set totals {internal 0.0 switching 0.0 leakage 0.0}
set cells {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[string match FILLER* $master] || [string match TAPCELL* $master]} continue
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  if {[string match fakeram* $master]} {
    set group macro
  } elseif {[string match clkbuf* [get_name $inst]] || [string match *clkbuf* [get_name $inst]] ||
            [string match *_delay* [get_name $inst]] || [string match ICG* $master]} {
    set group clock
  } elseif {[string match SDF* $master] || [string match DFF* $master] || [string match DLL* $master]} {
    set group sequential
  } else {
    set group combinational
  }
  dict incr cells $group
  foreach key {internal switching leakage} value [list $internal $switching $leakage] {
    dict set groups $group $key [expr {[dict exists $groups $group $key] ? [dict get $groups $group $key] + $value : $value}]
  }
}
set cell_power 0.0
foreach group {clock sequential combinational macro} {
  if {![dict exists $groups $group]} continue
  set sum [expr {[dict get $groups $group internal] + [dict get $groups $group switching] + [dict get $groups $group leakage]}]
  puts [format "power: %-13s %6d cells  internal %7.3f  switching %7.3f  leakage %6.3f  total %7.3f mW" $group \
    [dict get $cells $group] [expr {1e3 * [dict get $groups $group internal]}] [expr {1e3 * [dict get $groups $group switching]}] \
    [expr {1e3 * [dict get $groups $group leakage]}] [expr {1e3 * $sum}]]
  if {$group ne "macro"} { set cell_power [expr {$cell_power + $sum}] }
}
puts [format "power: standard cells %.3f mW at TT" [expr {1e3 * $cell_power}]]
report_power
