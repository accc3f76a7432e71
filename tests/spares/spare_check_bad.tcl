# spare_check on a placed database, as it is and with one spare removed,
# resized or moved onto an SRAM's halo. Only the first may pass.

read_db $::env(STAGE_DB)
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/setup.tcl
source $flow_dir/spares.tcl
set block [ord::get_db_block]
set db [ord::get_db]

proc expect {case pattern} {
  if {[catch {spare_check $case} message]} {
    set verdict [expr {$pattern ne "" && [string match $pattern $message] ? "PASS" : "FAIL"}]
    puts "$verdict  $message"
  } else {
    set verdict [expr {$pattern eq "" ? "PASS" : "FAIL"}]
    puts "$verdict  spare check, $case: passed"
  }
  if {$verdict eq "FAIL"} { set ::failed 1 }
}

proc spare_of {master} {
  foreach inst [$::block getInsts] {
    if {[string match $::spare_prefix* [$inst getName]] && [[$inst getMaster] getName] eq $master} { return $inst }
  }
  error "no spare $master"
}

set failed 0
expect as_placed ""

set inst [spare_of [lindex $spare_mix 0]]
set place [$inst getLocation]
set name [$inst getName]
set master [$inst getMaster]
# dont_touch also bars swapMaster (ODB-0368), so it is lifted for the swap.
$inst setDoNotTouch 0
$inst swapMaster [$db findMaster [regsub {x1_} [$master getName] {x2_}]]
$inst setDoNotTouch 1
expect resized "*spare cells changed: * [lindex $spare_mix 0], wanted *"
$inst setDoNotTouch 0
$inst swapMaster $master
$inst setDoNotTouch 1

set sram ""
foreach other [$block getInsts] {
  if {[[$other getMaster] isBlock]} { set sram $other; break }
}
set box [$sram getBBox]
$inst setLocation [expr {[$box xMax] + 1}] [$box yMin]
expect moved "*on an SRAM's halo or the keep-out, such as $name*"
$inst setLocation {*}$place

$inst setDoNotTouch 0
expect loose "*1 without dont_touch, such as $name*"
$inst setDoNotTouch 1

set flop [spare_of [lindex $spare_mix end-1]]
[[$flop findITerm D] getNet] setDoNotTouch 0
odb::dbInst_destroy $flop
expect removed "*spare cells changed: * [lindex $spare_mix end-1], wanted *"

exit $failed
