# Unit fences

proc lp_dbu {value} { expr {round($value * $::dbu)} }

# Boxes snapped inwards to sites and rows, so that a fence holds whole rows
proc lp_snap_box {x0 y0 x1 y1} {
  set core [[ord::get_db_block] getCoreArea]
  set site [expr {double([[lindex [[ord::get_db_block] getRows] 0] getSpacing]) / $::dbu}]
  set row [expr {double([[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]) / $::dbu}]
  set cx [expr {double([$core xMin]) / $::dbu}]
  set cy [expr {double([$core yMin]) / $::dbu}]
  list [expr {$cx + ceil(($x0 - $cx) / $site - 1e-6) * $site}] [expr {$cy + ceil(($y0 - $cy) / $row - 1e-6) * $row}] \
       [expr {$cx + floor(($x1 - $cx) / $site + 1e-6) * $site}] [expr {$cy + floor(($y1 - $cy) / $row + 1e-6) * $row}]
}

# Each fence is an exclusive region with a group of its units' cells, from
# the unit table of scripts/unit_members.py.
proc lp_fences_create {members_file} {
  set block [ord::get_db_block]
  set units {}
  set handle [open $members_file]
  while {[gets $handle line] >= 0} {
    lassign [split $line \t] name unit area
    dict lappend units $unit [list $name $area]
  }
  close $handle

  set report [open $::reports/3_place_fences.rpt w]
  foreach {fence members fixed free} $::fences {
    set area 0.0
    set insts {}
    foreach unit $members {
      if {![dict exists $units $unit]} { error "fences: unit $unit of fence $fence has no cells" }
    }
    # Cells shared by lanes join a fence that holds each of their lanes.
    set taken {}
    dict for {unit entries} $units {
      if {$unit in $members} {
        lappend taken $unit
      } elseif {[regexp {^g_lane\[([0-9,]+)\]$} $unit -> lanes] && [string first , $lanes] >= 0} {
        set inside 1
        foreach lane [split $lanes ,] {
          if {"g_lane\[$lane\]" ni $members} { set inside 0 }
        }
        if {$inside} { lappend taken $unit }
      }
    }
    foreach unit $taken {
      foreach entry [dict get $units $unit] {
        lassign $entry name cell_area
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "fences: no instance $name" }
        lappend insts $inst
        set area [expr {$area + $cell_area}]
      }
    }
    set need [expr {$area / $::fence_density}]
    set boxes {}
    foreach box $fixed {
      set box [lp_snap_box {*}$box]
      lappend boxes $box
      lassign $box x0 y0 x1 y1
      set need [expr {$need - ($x1 - $x0) * ($y1 - $y0)}]
    }
    lassign $free x0 x1 y edge
    set height [expr {max(0.0, $need) / ($x1 - $x0)}]
    if {$edge eq "top"} {
      lappend boxes [lp_snap_box $x0 [expr {$y - $height}] $x1 $y]
    } else {
      lappend boxes [lp_snap_box $x0 $y $x1 [expr {$y + $height}]]
    }

    set region [odb::dbRegion_create $block $fence]
    $region setRegionType EXCLUSIVE
    set fence_area 0.0
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      odb::dbBox_create $region [lp_dbu $x0] [lp_dbu $y0] [lp_dbu $x1] [lp_dbu $y1]
      set fence_area [expr {$fence_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
    set group [odb::dbGroup_create $region $fence]
    foreach inst $insts { $group addInst $inst }
    set line [format "fence %-10s %6d cells %8.1f um2 in %8.1f um2, density %.3f, boxes %s" $fence [llength $insts] \
      $area $fence_area [expr {$area / $fence_area}] [lmap box $boxes { lmap value $box { format %.3f $value } }]]
    puts $line
    puts $report $line
  }
  close $report
}

# Cells that the flow adds join no group, and the legalizer would push them
# out of every fence. Those standing in a fence join its group before each
# legal placement.
proc lp_fences_adopt {} {
  set block [ord::get_db_block]
  set regions {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    foreach box [$region getBoundaries] {
      lappend regions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $group]
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] x y
    foreach entry $regions {
      lassign $entry x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  puts "fences: $adopted new cells joined the fence they stand in"
}

# The fences hold the units through global placement. From the clock tree
# on, the tree builder keeps its buffers out of exclusive regions, which
# left every leaf buffer in the channels, so the fences go once the units
# are placed.
proc lp_fences_drop {} {
  set block [ord::get_db_block]
  set count 0
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
    incr count
  }
  puts "fences: $count fences taken off after placement"
}
