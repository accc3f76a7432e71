# Resistance of the supply straps in the sensor keep-out, by probe current

read_db $::env(STAGE_DB)
set ::clock_tree_built 1
source [file dirname [file dirname [file normalize [info script]]]]/flow/setup.tcl
set out $::env(SENSOR_DIR)
file mkdir $out
set volts $::env(SUPPLY_VOLTS)
set probe_amps $::env(PROBE_AMPS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set tap_layer M5
set crossing_layer M6

# Resistances
# The platform's RC table stops at M7. The grid analysis would take M8 and
# M9 as ideal, so they get M7's sheet resistance.
set sheet [[$tech findLayer M7] getResistance]
foreach name {M8 M9} {
  if {[[$tech findLayer $name] getResistance] <= 0} { [$tech findLayer $name] setResistance $sheet }
}
set table [open $out/resistance.tsv w]
puts $table "layer\ttype\tohms"
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    puts $table "[$layer getName]\t[string tolower [$layer getType]]\t[$layer getResistance]"
  }
}
close $table

# Keep-out, the one placement blockage
set keepout {}
foreach blockage [$block getBlockages] {
  lappend keepout [$blockage getBBox]
}
if {[llength $keepout] != 1} { error "sensor probe: expected one placement blockage, found [llength $keepout]" }
set box [lindex $keepout 0]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] kx0 ky0 kx1 ky1

proc stripes {net layer_name} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  return $boxes
}

# Probe cells
# A probe is a block whose one supply pin is a minimum-width square on the
# tap layer. Placed on a strap in the keep-out, it draws its current where
# the sensor's own vias would land.
set side [expr {double([[$tech findLayer $tap_layer] getWidth]) / $dbu}]
set lef [open $out/probe.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;"
foreach {name use} {VDD POWER VSS GROUND} {
  puts $lef "MACRO sensor_probe_$name\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $side BY $side ;"
  puts $lef "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER $tap_layer ;"
  puts $lef "        RECT 0 0 $side $side ;\n    END\n  END $name\nEND sensor_probe_$name"
}
puts $lef "END LIBRARY"
close $lef
read_lef $out/probe.lef
set half [expr {[[$tech findLayer $tap_layer] getWidth] / 2}]

set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Place and voltage of each pin in a grid analysis, keyed by instance and
# terminal as written
proc read_voltages {file} {
  set result {}
  set stream [open $file]
  gets $stream
  while {[gets $stream line] >= 0} {
    set fields [split $line ,]
    dict set result [join [lrange $fields 0 1] ,] [lrange $fields 3 5]
  }
  close $stream
  return $result
}

foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]

  # Taps along each strap of the net in the keep-out: its ends there, each
  # strap of the net above that it meets, and halfway between these
  set taps {}
  foreach stripe [stripes $net $tap_layer] {
    lassign $stripe x0 y0 x1 y1
    if {$x0 < $kx0 || $x1 > $kx1 || $y1 <= $ky0 || $y0 >= $ky1} continue
    set x [expr {($x0 + $x1) / 2}]
    set stops [list [expr {max($y0, $ky0)}] [expr {min($y1, $ky1)}]]
    foreach crossing [stripes $net $crossing_layer] {
      lassign $crossing cx0 cy0 cx1 cy1
      set y [expr {($cy0 + $cy1) / 2}]
      if {$cx0 <= $x && $cx1 >= $x && $y > [lindex $stops 0] && $y < [lindex $stops 1]} { lappend stops $y }
    }
    set stops [lsort -integer -unique $stops]
    foreach low [lrange $stops 0 end-1] high [lrange $stops 1 end] {
      lappend taps [list $x $low node] [list $x [expr {($low + $high) / 2}] middle]
    }
    lappend taps [list $x [lindex $stops end] node]
  }
  if {![llength $taps]} { error "sensor probe: no $tap_layer strap of $net_name crosses the keep-out" }

  set master [[ord::get_db] findMaster sensor_probe_$net_name]
  set index 0
  foreach tap $taps {
    lassign $tap x y
    set inst [odb::dbInst_create $block $master probe_${net_name}_$index]
    $inst setLocation [expr {$x - $half}] [expr {$y - $half}]
    $inst setPlacementStatus FIRM
    [$inst findITerm $net_name] connect $net
    incr index
  }

  # Sources over the net's pins on their highest layer, in squares as wide
  # as the pin
  set top 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        set top [expr {max($top, [[$pin_box getTechLayer] getRoutingLevel])}]
      }
    }
  }
  set sources [open $out/$net_name.vsrc w]
  set voltage [expr {$net_name eq "VDD" ? $volts : 0}]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[[$pin_box getTechLayer] getRoutingLevel] != $top} continue
        set vertical [expr {[$pin_box getDY] > [$pin_box getDX]}]
        set size [expr {$vertical ? [$pin_box getDX] : [$pin_box getDY]}]
        set length [expr {$vertical ? [$pin_box getDY] : [$pin_box getDX]}]
        for {set along [expr {$size / 2}]} {$along < $length} {incr along $size} {
          if {$vertical} {
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
            set y [expr {[$pin_box yMin] + $along}]
          } else {
            set x [expr {[$pin_box xMin] + $along}]
            set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
          }
          puts $sources [format "%.3f, %.3f, %.3f, %s" [expr {$x / $dbu}] [expr {double($y) / $dbu}] \
            [expr {double($size) / $dbu}] $voltage]
        }
      }
    }
  }
  close $sources

  # As is, then each tap alone drawing the probe current
  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.base.csv
  set base [read_voltages $out/$net_name.base.csv]
  array unset transfer
  set report [open $out/$net_name.taps.tsv w]
  puts $report "x\ty\tkind\tohms"
  set index 0
  foreach tap $taps {
    lassign $tap x y kind
    set probe probe_${net_name}_$index
    set_pdnsim_inst_power -inst $probe -power [expr {$probe_amps * $volts}]
    analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc -voltage_file $out/$net_name.probe.csv
    set_pdnsim_inst_power -inst $probe -power 0
    dict for {pin place} [read_voltages $out/$net_name.probe.csv] {
      set ohms [expr {abs([lindex $place 2] - [lindex [dict get $base $pin] 2]) / $probe_amps}]
      if {![info exists transfer($pin)] || $ohms > $transfer($pin)} { set transfer($pin) $ohms }
      if {$pin eq "$probe,$net_name"} { set own $ohms }
    }
    puts $report [format "%.3f\t%.3f\t%s\t%.4f" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $kind $own]
    incr index
  }
  close $report

  # Largest rise of each pin's drop over all taps, per ampere
  set report [open $out/$net_name.transfer.tsv w]
  puts $report "instance\tterminal\tx\ty\tohms"
  foreach pin [lsort [array names transfer]] {
    if {[string match probe_* $pin]} continue
    lassign [dict get $base $pin] x y
    puts $report [format "%s\t%s\t%s\t%.4f" [join [split $pin ,] \t] $x $y $transfer($pin)]
  }
  close $report
  file delete $out/$net_name.base.csv $out/$net_name.probe.csv
}
