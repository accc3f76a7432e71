# Routing of the patch nets beside 1.1's wiring

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports
set_thread_count $::env(THREADS)
source [file dirname [info script]]/report.tcl

# The patched DEF is read into a fresh session, because this route crashed
# when started from the routed database.
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $build/6_1_patch.def
set block [ord::get_db_block]

# Patch nets
set patch {}
set handle [open $build/6_1_patch_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco_route: no net $name in 6_1_patch.def" }
  dict set patch $name $net
}
close $handle
if {![dict size $patch]} { error "eco_route: no patch net listed" }

# Every other net held as special wiring
# The routers move the wires of neighbours and clock trunks whatever their
# wire type, so each other net becomes special, with its shapes as special
# wires that the routers can only avoid.
set held 0
set shapes 0
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $patch [$net getName]]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set special [odb::dbSWire_create $net ROUTED]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
      if {[odb::dbShape_isVia $shape]} {
        set via [odb::dbShape_getTechVia $shape]
        if {$via eq "NULL"} { set via [odb::dbShape_getVia $shape] }
        lassign [odb::dbShape_getViaXY $shape] x y
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [odb::dbShape_getTechLayer $shape] [odb::dbShape_xMin $shape] \
          [odb::dbShape_yMin $shape] [odb::dbShape_xMax $shape] [odb::dbShape_yMax $shape] NONE
      }
      incr shapes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "eco_route: $held nets held with $shapes shapes, [dict size $patch] patch nets to route"

# Global route on M2 to M4
set_routing_layers -signal M2-M4 -clock M2-M4
set congestion $reports/6_2_patch_congestion.rpt
file delete $congestion
global_route -congestion_report_file $congestion
if {[report_entries $congestion]} {
  puts "eco_route: stopped, global routing has overflow; see $congestion"
  exit 1
}

# Detailed route
# The router's antenna cure may add cells, which a metal-only change can't
# take, so antennas are only checked.
set drc_report $reports/6_2_patch_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M4 -skip_antennas -verbose 1
puts "eco_route: [report_entries $drc_report] violations left by the router"

# Antennas of the patch nets
set antennas 0
dict for {name net} $patch {
  set count [check_antennas -net $name]
  if {$count} { puts "eco_route: $count antenna violations on $name" }
  incr antennas $count
}
puts "eco_route: $antennas antenna violations on the patch nets"

write_def $build/6_2_patch_scratch.def
