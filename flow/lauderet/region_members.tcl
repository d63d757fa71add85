# Regions before legalization

# Add every cell that lies in a region's box to its group
# The spare islands and the buffers of repair and of the ports are made after global placement and join no group.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes {}
foreach region [$block getRegions] {
  set group [lindex [$region getGroups] 0]
  foreach box [$region getBoundaries] {
    lappend boxes [list $group [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach entry $boxes {
    lassign $entry group x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      $group addInst $inst
      break
    }
  }
}

# Measure each region's members, then drop the regions
# The regions steer global placement only. Legalization, the clock tree and the later repairs would push every
# buffer without a group out of a region, up to about 135 um, and fixed cells that a region's edge cuts, such as
# pin buffers and spare islands, fail its check.
foreach region [$block getRegions] {
  set box [lindex [$region getBoundaries] 0]
  foreach group [$region getGroups] {
    set members [$group getInsts]
    set spares 0
    set stray 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2.0}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2.0}]
      if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
        incr stray
      }
      if {[string match spare_* [$inst getName]]} {
        incr spares
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    puts [format "regions: %s holds %d cells (%d spares), mean at (%.0f, %.0f) um, %d outside its box" [$group getName] \
      $count $spares [expr {$count ? $sum_x / $count / $dbu : 0}] [expr {$count ? $sum_y / $count / $dbu : 0}] $stray]
    foreach inst $members {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "regions: dropped before legalization"
