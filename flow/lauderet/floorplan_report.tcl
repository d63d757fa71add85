# Top floorplan figures

source [file join [file dirname [info script]] macro_lookup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Convert database units to microns
proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Print a figure and keep it in the report
set report [open $::env(REPORTS_DIR)/floorplan_figures.txt w]
proc say {report text} {
  puts "floorplan: $text"
  puts $report $text
}

# Measure the gaps between neighbouring boxes of a row
proc gaps {boxes} {
  set widths {}
  foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
    lappend widths [format %.2f [um [expr {[$right xMin] - [$left xMax]}]]]
  }
  return $widths
}

# Measure the SRAM gaps, the edge strips and the partition channels
set north_row [lmap name {u_mask_sram0 u_mask_sram1 u_meta_sram u_mask_sram2 u_mask_sram3} { [unit_macro $block $name] getBBox }]
set south_row [lmap name {u_mask_sram4 u_mask_sram5 u_mask_sram6 u_mask_sram7} { [unit_macro $block $name] getBBox }]
set partitions [lmap index {0 1 2 3} { [unit_macro $block u_partition$index] getBBox }]
say $report "north SRAM gaps [join [gaps $north_row] {, }] um"
say $report "south SRAM gaps [join [gaps $south_row] {, }] um"
say $report "partition channels [join [gaps $partitions] {, }] um"
say $report [format "edge strips %.2f um north, %.2f um south" \
  [um [expr {[$die yMax] - [[lindex $north_row 0] yMax]}]] [um [expr {[[lindex $south_row 0] yMin] - [$die yMin]}]]]
say $report [format "SRAM top edges %.2f um north and %.2f um south, %.2f and %.2f above a 6.9 um grid line" \
  [um [[lindex $north_row 0] yMax]] [um [[lindex $south_row 0] yMax]] \
  [expr {fmod([um [[lindex $north_row 0] yMax]], 6.9)}] [expr {fmod([um [[lindex $south_row 0] yMax]], 6.9)}]]

# Set the spines and their cuts
# Each spine is cut at the middle of every partition and of every channel.
set north_spine [list [[lindex $partitions 0] yMax] [[lindex $north_row 0] yMin]]
set south_spine [list [[lindex $south_row 0] yMax] [[lindex $partitions 0] yMin]]
say $report [format "spines %.2f um north, %.2f um south" \
  [um [expr {[lindex $north_spine 1] - [lindex $north_spine 0]}]] [um [expr {[lindex $south_spine 1] - [lindex $south_spine 0]}]]]
set cuts {}
foreach box $partitions {
  lappend cuts [expr {([$box xMin] + [$box xMax]) / 2}]
}
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  lappend cuts [expr {([$left xMax] + [$right xMin]) / 2}]
}
set cuts [lsort -integer $cuts]

# Count the free tracks of a horizontal layer across one cut of a band
# A track is lost where a supply wire, with the layer's spacing, covers it at the cut.
proc free_tracks {block layer_name x low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box xMin] <= $x && [$box xMax] >= $x} {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  set free 0
  foreach track [[$block findTrackGrid $layer] getGridY] {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  return $free
}

# Estimate where unplaced cells will go
# Before placement each cell is moved, forty times over, to the mean of the pins that it shares a net with, starting
# from the macro pins and ports. Nets of more than 64 pins (clock, reset, scan enable) pull nothing. A member of a
# placement region starts at its centre and is held inside its box.
set cells {}
set unplaced 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lappend cells $inst
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
set position [dict create]
set fence [dict create]
foreach inst $cells {
  set box [$inst getBBox]
  set group [$inst getGroup]
  if {[$inst isPlaced]} {
    dict set position $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  } elseif {$group ne "NULL"} {
    set area [lindex [[$group getRegion] getBoundaries] 0]
    dict set fence $inst [list [$area xMin] [$area yMin] [$area xMax] [$area yMax]]
    dict set position $inst [list [expr {([$area xMin] + [$area xMax]) / 2}] [expr {([$area yMin] + [$area yMax]) / 2}]]
  } else {
    dict set position $inst [list [expr {([$die xMin] + [$die xMax]) / 2}] [expr {([$die yMin] + [$die yMax]) / 2}]]
  }
}
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set fixed {}
  set movable {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      lappend fixed [list $x $y]
    } else {
      lappend movable $inst
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend fixed [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lappend nets [list $net $fixed $movable]
}
if {$unplaced > 0} {
  for {set round 0} {$round < 40} {incr round} {
    set pull [dict create]
    foreach entry $nets {
      lassign $entry net fixed movable
      set count [expr {[llength $fixed] + [llength $movable]}]
      if {$count < 2 || $count > 64 || [llength $movable] == 0} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach point $fixed {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      foreach inst $movable {
        lassign [dict get $position $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      foreach inst $movable {
        if {[$inst isPlaced]} {
          continue
        }
        lassign [dict get $position $inst] x y
        dict lappend pull $inst [list [expr {($sum_x - $x) / ($count - 1)}] [expr {($sum_y - $y) / ($count - 1)}]]
      }
    }
    dict for {inst points} $pull {
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      set x [expr {$sum_x / [llength $points]}]
      set y [expr {$sum_y / [llength $points]}]
      if {[dict exists $fence $inst]} {
        lassign [dict get $fence $inst] x0 y0 x1 y1
        set x [expr {min(max($x, $x0), $x1)}]
        set y [expr {min(max($y, $y0), $y1)}]
      }
      dict set position $inst [list $x $y]
    }
  }
  say $report "$unplaced of [llength $cells] cells unplaced: net counts below rest on estimated cell positions"
}

# Count the nets that cross each cut inside a spine
# A net counts where it has pins within the spine, or on its edges, on both sides of the cut.
proc crossings {nets position low high cuts} {
  set margin [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set counts [lmap cut $cuts { expr 0 }]
  foreach entry $nets {
    lassign $entry net fixed movable
    set inside $fixed
    foreach inst $movable {
      lappend inside [dict get $position $inst]
    }
    set along {}
    foreach point $inside {
      lassign $point x y
      if {$y >= $low - $margin && $y <= $high + $margin} {
        lappend along $x
      }
    }
    if {[llength $along] < 2} {
      continue
    }
    set least [tcl::mathfunc::min {*}$along]
    set most [tcl::mathfunc::max {*}$along]
    set counts [lmap cut $cuts count $counts { expr {$count + ($least < $cut && $most > $cut)} }]
  }
  return $counts
}

# Compare each cut with the usable met1, met3 and met5 tracks
# A share over 60% marks a seam that the router may not carry.
say $report "spine  cut_x_um  nets  met1  met3  met5  usable  share"
foreach spine {north south} band [list $north_spine $south_spine] {
  lassign $band low high
  set counts [crossings $nets $position $low $high $cuts]
  foreach cut $cuts count $counts {
    set free [lmap layer {met1 met3 met5} { free_tracks $block $layer $cut $low $high }]
    set usable [tcl::mathop::+ {*}$free]
    say $report [format "%-5s  %8.1f  %4d  %4d  %4d  %4d  %6d  %4.0f%%" $spine [um $cut] $count {*}$free $usable \
      [expr {100.0 * $count / $usable}]]
  }
}

# Count the free tracks of a vertical layer across the partition row within a passage
proc free_columns {block layer_name y low high} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer && [$box yMin] <= $y && [$box yMax] >= $y} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        }
      }
    }
  }
  set free 0
  foreach track [[$block findTrackGrid $layer] getGridX] {
    if {$track < $low || $track > $high} {
      continue
    }
    set clear 1
    foreach span $blocked {
      if {$track >= [lindex $span 0] && $track <= [lindex $span 1]} {
        set clear 0
        break
      }
    }
    incr free $clear
  }
  return $free
}

# Name the unit that drives a net, or logic
proc driver_unit {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [string map {\\ ""} [[$iterm getInst] getName]]
      if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
      }
      return logic
    }
  }
  foreach bterm [$net getBTerms] {
    return "port [regsub {\[\d+\]$} [$bterm getName] {}]"
  }
  return none
}

# Count the nets that cross the partition row at each row end and in each channel
# A net crosses where it has pins both north and south of the row. It is given to the passage nearest the middle
# of its pins on the two sides, which is where the shortest route crosses. The usable tracks are the free met2 and
# met4 tracks across the passage at the row's middle height.
set row_low [[lindex $partitions 0] yMin]
set row_high [[lindex $partitions 0] yMax]
set row_middle [expr {($row_low + $row_high) / 2}]
set passages [list "west end" [$die xMin] [[lindex $partitions 0] xMin]]
foreach index {0 1 2} {
  lappend passages "channel $index-[expr {$index + 1}]" [[lindex $partitions $index] xMax] [[lindex $partitions [expr {$index + 1}]] xMin]
}
lappend passages "east end" [[lindex $partitions 3] xMax] [$die xMax]
set passage_nets [dict create]
foreach {name low high} $passages {
  dict set passage_nets $name {}
}
foreach entry $nets {
  lassign $entry net fixed movable
  set points $fixed
  foreach inst $movable {
    lappend points [dict get $position $inst]
  }
  set north {}
  set south {}
  foreach point $points {
    lassign $point x y
    if {$y > $row_high} {
      lappend north $x
    } elseif {$y < $row_low} {
      lappend south $x
    }
  }
  if {[llength $north] == 0 || [llength $south] == 0} {
    continue
  }
  set middle [expr {([tcl::mathop::+ {*}$north] / [llength $north] + [tcl::mathop::+ {*}$south] / [llength $south]) / 2.0}]
  set best ""
  foreach {name low high} $passages {
    set distance [expr {$middle < $low ? $low - $middle : ($middle > $high ? $middle - $high : 0)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $name $distance]
    }
  }
  dict lappend passage_nets [lindex $best 0] $net
}
say $report "passage     nets  met2  met4  usable  share  drivers"
foreach {name low high} $passages {
  set crossing [dict get $passage_nets $name]
  set free [lmap layer {met2 met4} { free_columns $block $layer $row_middle $low $high }]
  set usable [tcl::mathop::+ {*}$free]
  set units [dict create]
  foreach net $crossing {
    dict incr units [driver_unit $net]
  }
  set drivers [lmap {unit count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $units] 0 7] { format "%s %d" $unit $count }]
  say $report [format "%-10s  %4d  %4d  %4d  %6d  %4.0f%%  %s" $name [llength $crossing] {*}$free $usable \
    [expr {$usable ? 100.0 * [llength $crossing] / $usable : 0}] [join $drivers {, }]]
}

# Report the utilization of the top's own cell regions
# Cells count where their centre lies, against the row area of the region.
proc region_use {block low_x low_y high_x high_y} {
  set rows 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {max([$box xMin], $low_x)}]
    set x1 [expr {min([$box xMax], $high_x)}]
    set y0 [expr {max([$box yMin], $low_y)}]
    set y1 [expr {min([$box yMax], $high_y)}]
    if {$x1 > $x0 && $y1 > $y0} {
      set rows [expr {$rows + double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  set cells 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $low_x && $x < $high_x && $y >= $low_y && $y < $high_y} {
      set cells [expr {$cells + double([$box dx]) * [$box dy]}]
    }
  }
  set scale [expr {double([[ord::get_db_tech] getDbUnitsPerMicron]) ** 2}]
  list [expr {$cells / $scale}] [expr {$rows / $scale}]
}
if {$unplaced == 0} {
  set regions [list \
    "north spine" [$die xMin] [lindex $north_spine 0] [$die xMax] [lindex $north_spine 1] \
    "central gap" [[lindex $south_row 1] xMax] [$die yMin] [[lindex $south_row 2] xMin] [lindex $south_spine 0] \
    "south spine" [$die xMin] [lindex $south_spine 0] [$die xMax] [lindex $south_spine 1] \
    "whole core" [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  foreach {name x0 y0 x1 y1} $regions {
    lassign [region_use $block $x0 $y0 $x1 $y1] cells rows
    say $report [format "%s: %.0f um2 of cells in %.0f um2 of rows, %.1f%%" $name $cells $rows [expr {100.0 * $cells / $rows}]]
  }
}
close $report
