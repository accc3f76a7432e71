# Spare cells

proc spare_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Masters of one cluster, the tie cell last
proc spare_masters {} {
  set db [ord::get_db]
  set masters {}
  foreach {name count} [concat $::spare_mix [list $::spare_tie 1]] {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spares: no master $name" }
    lappend masters {*}[lrepeat $count $master]
  }
  return $masters
}

# Cells of a cluster fill spare_cluster_rows rows, left to right, as offsets
# in DBU from the cluster's south-west corner.
proc spare_layout {masters} {
  set rows $::spare_cluster_rows
  set total 0
  foreach master $masters { incr total [$master getWidth] }
  set target [expr {($total + $rows - 1) / $rows}]
  set height [[lindex $masters 0] getHeight]
  set offsets {}
  set row 0
  set x 0
  set width 0
  foreach master $masters {
    if {$x > 0 && $x + [$master getWidth] > $target && $row < $rows - 1} {
      incr row
      set x 0
    }
    lappend offsets [list $x [expr {$row * $height}]]
    incr x [$master getWidth]
    set width [expr {max($width, $x)}]
  }
  return [list $offsets $width [expr {($row + 1) * $height}]]
}

# SRAMs with their halo, and the keep-out
proc spare_blocked {} {
  set block [ord::get_db_block]
  set halo [expr {round($::macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set blocked {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $blocked
}

# Cluster sites: points of a grid at about spare_pitch over the core, where
# the cluster lies on rows and clear of the SRAMs' halos and of the keep-out.
# Each site is the south-west corner of its cluster, snapped to the sites and
# rows.
proc spare_sites {width height} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set blocked [spare_blocked]

  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set row_height [[$first_row getSite] getHeight]

  set pitch [expr {$::spare_pitch * $dbu}]
  set columns [expr {max(1, round([$core dx] / $pitch))}]
  set lines [expr {max(1, round([$core dy] / $pitch))}]
  set sites {}
  for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
      set cx [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set cy [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
      set x [expr {[$core xMin] + round(($cx - $width / 2.0 - [$core xMin]) / $site_width) * $site_width}]
      set y [expr {[$core yMin] + round(($cy - $height / 2.0 - [$core yMin]) / $row_height) * $row_height}]
      set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
      set clear 1
      foreach other $blocked {
        if {[spare_overlap $box $other]} { set clear 0; break }
      }
      for {set row_y $y} {$clear && $row_y < $y + $height} {incr row_y $row_height} {
        set covered 0
        if {[dict exists $rows $row_y]} {
          foreach span [dict get $rows $row_y] {
            lassign $span x0 x1
            if {$x0 <= $x && $x + $width <= $x1} { set covered 1 }
          }
        }
        set clear $covered
      }
      if {$clear} { lappend sites [list $x $y] }
    }
  }
  return $sites
}

proc spare_is_flop {master} {
  expr {[$master findMTerm CLK] ne "NULL"}
}

proc spare_kind {master} {
  string tolower [regsub {x[0-9p]+_ASAP7_75t_\w+$} [$master getName] ""]
}

# Clusters go in after global placement, for the legalizer to take with the
# rest. Every input of a cluster hangs on its tie cell, outputs stay open, and
# the flop's clock joins the clock port's net ahead of any clock gate.
proc spare_insert {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set masters [spare_masters]
  lassign [spare_layout $masters] offsets width height
  set sites [spare_sites $width $height]
  if {![llength $sites]} { error "spares: no cluster site on the grid" }
  set clock [[$block findBTerm $::spare_clock] getNet]

  set protected {}
  set flops 0
  set area 0.0
  set cluster 0
  foreach site $sites {
    lassign $site x y
    set prefix $::spare_prefix$cluster
    set tie_net [odb::dbNet_create $block ${prefix}_tie]
    lappend protected ${prefix}_tie
    set counts {}
    foreach master $masters offset $offsets {
      set kind [spare_kind $master]
      set name ${prefix}_${kind}_[expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
      dict incr counts $kind
      set inst [odb::dbInst_create $block $master $name]
      lassign $offset dx dy
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
      $inst setPlacementStatus PLACED
      set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
      if {[$master getName] eq $::spare_tie} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
        }
        lappend protected $name
        continue
      }
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          $iterm connect $clock
        } else {
          $iterm connect $tie_net
        }
      }
      # The tree builder stops on a flop under dont_touch (ODB-0370), so the
      # flops stay free and are counted at every later stage instead.
      if {[spare_is_flop $master]} {
        incr flops
      } else {
        lappend protected $name
      }
    }
    incr cluster
  }
  set_dont_touch $protected
  puts [format "spares: %d clusters of %d cells, %d cells, %.1f um2, %d flops on %s" [llength $sites] \
    [llength $masters] [expr {[llength $sites] * [llength $masters]}] $area $flops $::spare_clock]
}

# Spares by master, against the clusters that the grid gives. Repair must
# neither remove nor resize them, all but the flops stay dont_touch, and the
# legalizer must not have pushed one onto an SRAM's halo or the keep-out.
proc spare_check {stage} {
  set block [ord::get_db_block]
  set masters [spare_masters]
  lassign [spare_layout $masters] offsets width height
  set clusters [llength [spare_sites $width $height]]
  set expected {}
  foreach master $masters { dict incr expected [$master getName] $clusters }
  set blocked [spare_blocked]
  set found {}
  set loose {}
  set stray {}
  foreach inst [$block getInsts] {
    if {![string match $::spare_prefix* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    dict incr found $master
    if {![spare_is_flop [$inst getMaster]] && ![$inst isDoNotTouch]} { lappend loose [$inst getName] }
    set box [$inst getBBox]
    foreach other $blocked {
      if {[spare_overlap [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $other]} {
        lappend stray [$inst getName]
      }
    }
  }
  set faults {}
  dict for {master count} $expected {
    set have [expr {[dict exists $found $master] ? [dict get $found $master] : 0}]
    if {$have != $count} { lappend faults "$have $master, wanted $count" }
  }
  dict for {master count} $found {
    if {![dict exists $expected $master]} { lappend faults "$count $master, wanted none" }
  }
  if {[llength $loose]} { lappend faults "[llength $loose] without dont_touch, such as [lindex $loose 0]" }
  if {[llength $stray]} { lappend faults "[llength $stray] on an SRAM's halo or the keep-out, such as [lindex $stray 0]" }
  if {[llength $faults]} { error "$stage: spare cells changed: [join $faults {; }]" }
  puts "$stage: [tcl::mathop::+ {*}[dict values $found]] spare cells in $clusters clusters, as placed"
}

# Clock branch of each spare flop: ungated when its clock pin reaches the
# spare clock's port through buffers and inverters alone.
proc spare_flop_branches {} {
  set block [ord::get_db_block]
  set branches {ungated 0 gated 0 other 0}
  set faults {}
  foreach inst [$block getInsts] {
    if {![string match $::spare_prefix* [$inst getName]] || ![spare_is_flop [$inst getMaster]]} continue
    set net [[$inst findITerm CLK] getNet]
    set branch other
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
      if {[lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] $::spare_clock] >= 0} {
        set branch ungated
        break
      }
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
      }
      if {$driver eq "NULL"} break
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set branch gated
        break
      }
      if {![regexp {^(BUF|INV|CKINV|HB)} $master]} break
      set net [[$driver findITerm A] getNet]
    }
    dict incr branches $branch
    if {$branch ne "ungated"} { lappend faults "[$inst getName] ($branch)" }
  }
  return [list $branches $faults]
}
