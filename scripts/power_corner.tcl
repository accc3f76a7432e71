# Power of a sign-off run's layout at one corner, cell by cell

set run $::env(POWER_RUN)
set corner $::env(POWER_CORNER)
set out $::env(POWER_TABLE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# Libraries
# The kit's SRAM has a typical view only, so it is read at every corner.
set libs {}
foreach vt {RVT LVT SLVT} {
  foreach kind {AO INVBUF OA SEQ SIMPLE} {
    set found [glob -nocomplain $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_*.lib*]
    if {[llength $found] != 1} { error "power corner: [llength $found] libraries for $kind $vt $corner" }
    lappend libs [lindex $found 0]
  }
}
lappend libs $lib_dir/fakeram_256x64.lib
foreach lib $libs { read_liberty $lib }

# Layout and parasitics
# The run's final.odb is of an older schema than the layout tool reads, so
# the DEF that was written beside it is read on the kit's LEF instead.
set lef_dir $::env(PLATFORM_DIR)/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour {R L SL} { read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef }
read_lef $lef_dir/fakeram_256x64.lef
read_def $run/layout/final.def
read_spef $run/parasitics/$corner.spef

# Loads and activity, as the sign-off's power step has them
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# The activity file calls two setters that the layout tool lacks, with
# transitions per second. They are given here on set_power_activity, whose
# density counts per ns after set_cmd_units.
namespace eval ::so {}
proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
}
source $run/activity/activity.tcl

# Table
set table [open $out w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
  set sums [lmap sum $sums value $power { expr {$sum + $value} }]
}
close $table
lassign $sums internal switching leakage total
puts [format "power corner %s: internal %.4f, switching %.4f, leakage %.4f, total %.4f mW, %s" \
  $corner [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}] $out]
