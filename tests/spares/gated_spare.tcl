# One spare flop of a database moved behind a clock gate: STAGE_DB in, BAD_DB out

read_db $::env(STAGE_DB)
source [file dirname [file dirname [file dirname [file normalize [info script]]]]]/flow/yecla_lce.cfg.tcl
set block [ord::get_db_block]

set flop NULL
set gate NULL
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$flop eq "NULL" && [string match $spare_prefix* [$inst getName]] && [string match DFF* $master]} {
    set flop $inst
  }
  if {$gate eq "NULL" && [string match ICG* $master]} { set gate $inst }
}
set gated [[$gate findITerm GCLK] getNet]
set pin [$flop findITerm CLK]
$pin disconnect
$pin connect $gated
puts "spare flop [$flop getName] now on [$gated getName], behind [$gate getName]"
write_db $::env(BAD_DB)
