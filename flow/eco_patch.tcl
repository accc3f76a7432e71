# Release 1.2's change on the routed layout of release 1.1: pins and spare
# cells rewired as the patch file lists, and the wiring of every net whose
# pins changed taken off for the patch route

read_db $::env(STAGE_DB)
set ::clock_tree_built 1
source [file dirname [info script]]/setup.tcl
source $flow_dir/spares.tcl
source $flow_dir/eco_spares.tcl
set block [ord::get_db_block]

# Patch file, one tab-separated change a line. Names keep the escaped
# brackets of the DEF, so lines are split, never read as Tcl lists.
set new_nets {}
set connections {}
set used_spares {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  switch -- [lindex $fields 0] {
    net { lappend new_nets [lindex $fields 1] }
    connect { lappend connections [lrange $fields 1 4] }
    spare { lappend used_spares [lindex $fields 1] }
    default { error "eco_patch: cannot read the patch line '$line'" }
  }
}
close $file
if {![llength $connections]} { error "eco_patch: the patch moves no pin" }

set wired_before 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr wired_before }
}

# New nets
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} { error "eco_patch: net $name already exists" }
  odb::dbNet_create $block $name
}

# Pin moves
# dont_touch bars connect and disconnect on the spares and their tie nets,
# so it is lifted around each move and put back.
set patch_nets {}
foreach connection $connections {
  lassign $connection inst_name pin from to
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} { error "eco_patch: no cell $inst_name" }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { error "eco_patch: $inst_name has no pin $pin" }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$current ne $from} { error "eco_patch: $inst_name/$pin is on $current, the patch expects $from" }
  set target [$block findNet $to]
  if {$target eq "NULL"} { error "eco_patch: no net $to" }
  set held {}
  foreach object [list $inst $net $target] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend held $object
    }
  }
  if {$net ne "NULL"} { $iterm disconnect }
  $iterm connect $target
  foreach object $held { $object setDoNotTouch 1 }
  foreach name [list $from $to] {
    if {$name ne "-" && $name ni $patch_nets} { lappend patch_nets $name }
  }
  puts "eco_patch: $inst_name/$pin $from -> $to"
}
foreach name $used_spares {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco_patch: no spare $name" }
  $inst setDoNotTouch 1
}

# Wiring of the patch nets
set destroyed 0
foreach name $patch_nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set wired_after 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} { incr wired_after }
}
if {$wired_after != $wired_before - $destroyed} {
  error "eco_patch: $wired_before nets had wires and $wired_after have, with $destroyed taken off"
}
puts "eco_patch: [llength $connections] pins moved, [llength $new_nets] nets created,\
  [llength $patch_nets] patch nets, $destroyed of them unwired"

eco_spare_check 6_1_patch $::env(ECO_START_DEF) $used_spares

set file [open $build/6_1_patch_nets.txt w]
foreach name $patch_nets { puts $file $name }
close $file
write_db $build/6_1_patch.odb
write_def $build/6_1_patch.def
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP* TAPCELL*}] $build/6_1_patch.v
