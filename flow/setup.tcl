# Set-up common to the layout stages

set flow_dir [file dirname [file normalize [info script]]]
set design $::env(DESIGN)
set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
source $flow_dir/$design.cfg.tcl

if {[info exists ::env(PLATFORM_DIR)] && $::env(PLATFORM_DIR) ne ""} {
  set platform $::env(PLATFORM_DIR)
} else {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set_thread_count $::env(THREADS)

# LEF, unless a stage database already holds it
if {[[ord::get_db] getTech] eq "NULL"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x64.lef
}

# Liberty: SS for setup, FF for hold. fakeram_256x64 has a typical view only.
# A timing view is written with one corner alone (VIEW_CORNER).
array set corner_tag {ss SS ff FF}
if {[info exists ::env(VIEW_CORNER)] && $::env(VIEW_CORNER) ne ""} {
  set corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$corners
foreach corner $corners {
  set tag $corner_tag($corner)
  set liberty($corner) {}
  foreach vt {RVT LVT SLVT} {
    foreach lib [list SEQ_${vt}_${tag}_nldm_220123.lib INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      SIMPLE_${vt}_${tag}_nldm_211120.lib.gz AO_${vt}_${tag}_nldm_211120.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz] {
      lappend liberty($corner) $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  lappend liberty($corner) $platform/lib/NLDM/fakeram_256x64.lib
  foreach file $liberty($corner) {
    read_liberty -corner $corner $file
  }
}

# Design, when no stage database was read
if {[ord::get_db_block] eq "NULL"} {
  read_verilog $build/1_synth.v
  link_design $design
}

read_sdc -mode func $::env(SDC_FILE)
source $platform/setRC.tcl

# Repairs aim below the kit's slew limit, because sign-off's extraction has
# read some slews 3% above the flow's. A timing view keeps the kit's limit.
if {![info exists ::env(VIEW_CORNER)]} {
  set_max_transition $repair_max_slew [current_design]
}
# unset_dont_use frees every cell that it matches, so the general bar is set
# after it.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  unset_dont_use $dont_use_before_tree
} else {
  set_dont_use $dont_use_before_tree
}
set_dont_use $dont_use
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
}

# Shift mode
# The repair stages after the tree time scan shift beside the functional
# mode, in scenes of their own, so that hold repair also reaches the chains
# and the scan ports. Commands go back to the functional mode.
proc read_shift_mode {} {
  read_sdc -mode shift $::env(SDC_SHIFT_FILE)
  set_mode shift
  set_max_transition $::repair_max_slew [current_design]
  foreach corner $::corners {
    define_scene shift_$corner -mode shift -liberty $::liberty($corner)
  }
  set_mode func
}
