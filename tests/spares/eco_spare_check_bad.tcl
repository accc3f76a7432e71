# The ECO's spare check on the patched database, as written and with one
# spare freed of dont_touch, used outside the patch, listed but unused,
# moved or resized. Only the first may pass.

read_db $::env(STAGE_DB)
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/setup.tcl
source $flow_dir/spares.tcl
source $flow_dir/eco_spares.tcl
set block [ord::get_db_block]
set db [ord::get_db]

set listed {}
set file [open $::env(ECO_PATCH)]
while {[gets $file line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "spare"} { lappend listed [lindex $fields 1] }
}
close $file

proc expect {case pattern listed} {
  if {[catch {eco_spare_check $case $::env(ECO_START_DEF) $listed} message]} {
    set verdict [expr {$pattern ne "" && [string match $pattern $message] ? "PASS" : "FAIL"}]
    puts "$verdict  $message"
  } else {
    set verdict [expr {$pattern eq "" ? "PASS" : "FAIL"}]
    puts "$verdict  ECO spare check, $case: passed"
  }
  if {$verdict eq "FAIL"} { set ::failed 1 }
}

# A free spare inverter
set inst ""
foreach candidate [$block getInsts] {
  if {[string match ${spare_prefix}*_inv_* [$candidate getName]] && ![eco_spare_used $candidate]} {
    set inst $candidate
    break
  }
}
if {$inst eq ""} { error "no free spare inverter" }
set name [$inst getName]
set failed 0
expect as_patched "" $listed

$inst setDoNotTouch 0
expect loose "*1 without dont_touch, such as $name*" $listed
$inst setDoNotTouch 1

expect listed_free "*$name is in the patch but not used*" [concat $listed [list $name]]

# dont_touch bars connect and swapMaster, so it is lifted for each change
# and put back before the check.
set input [$inst findITerm A]
set tie [$input getNet]
$inst setDoNotTouch 0
$tie setDoNotTouch 0
$input disconnect
$input connect [odb::dbNet_create $block eco_spare_check_bad]
$inst setDoNotTouch 1
expect unlisted "*$name is used but not in the patch*" $listed
$inst setDoNotTouch 0
$input disconnect
$input connect $tie
$tie setDoNotTouch 1
$inst setDoNotTouch 1

set place [$inst getLocation]
$inst setLocation [expr {[lindex $place 0] + 54}] [lindex $place 1]
expect moved "*$name moved from *" $listed
$inst setLocation {*}$place

set master [$inst getMaster]
$inst setDoNotTouch 0
$inst swapMaster [$db findMaster [regsub {x1_} [$master getName] {x2_}]]
$inst setDoNotTouch 1
expect resized "*$name is INVx2_*, was [$master getName]*" $listed

exit $failed
