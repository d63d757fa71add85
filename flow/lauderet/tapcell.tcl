# Top rows and well taps

# Cut the rows around the macros and add the taps
# Rows stop two rows short of each macro's long edges, where the pin wires leave, and 2 um short of its sides.
tapcell -distance 14 -tapcell_master $::env(TAP_CELL_NAME) -halo_width_x 2.0 -halo_width_y 5.44

# Remove the rows between the partitions, with their taps
# Repair buffers in a channel pinned the nets that cross the partition row there, and the global route overflowed.
# Without rows, the crossing nets spread over the three channels and the ends of the row. The short rows in the
# halo at each end of a channel go too, because their taps leave the ends of the row over 15 um from a tap.
source [file join [file dirname [info script]] macro_lookup.tcl]
set block [ord::get_db_block]
set channels {}
set mouth [expr {8 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
for {set index 0} {$index < 3} {incr index} {
  set left [[unit_macro $block u_partition$index] getBBox]
  set right [[unit_macro $block u_partition[expr {$index + 1}]] getBBox]
  lappend channels [list [$left xMax] [expr {[$left yMin] - $mouth}] [$right xMin] [expr {[$left yMax] + $mouth}]]
}

# Remove the rows at the spine side of each 40 um SRAM gap, with their taps
# Repair buffers there drew the nets that pass the gap's mouth down into the gap and back, and the gaps
# overflowed at their mouths. The rows at the row's outer edge stay for the SRAM pin buffers and the port-0 repair.
set pin_side [expr {220 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set core [$block getCoreArea]
set gaps {}
foreach {west east} {u_mask_sram0 u_mask_sram1 u_mask_sram1 u_meta_sram u_meta_sram u_mask_sram2 u_mask_sram2 u_mask_sram3
                     u_mask_sram4 u_mask_sram5 u_mask_sram6 u_mask_sram7} {
  set left [[unit_macro $block $west] getBBox]
  set right [[unit_macro $block $east] getBBox]
  if {[$left yMin] > ([$core yMin] + [$core yMax]) / 2} {
    lappend gaps [list [$left xMax] [expr {[$left yMin] - $mouth}] [$right xMin] [expr {[$left yMax] - $pin_side}]]
  } else {
    lappend gaps [list [$left xMax] [expr {[$left yMin] + $pin_side}] [$right xMin] [expr {[$left yMax] + $mouth}]]
  }
}
proc inside {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}
set removed_rows 0
set removed_taps 0
set moved_taps 0
foreach area [concat $channels $gaps] {
  set gap [expr {[lsearch -exact $gaps $area] >= 0}]
  set doomed {}
  foreach row [$block getRows] {
    if {[inside [$row getBBox] $area]} {
      lappend doomed $row
    }
  }

  # Move the taps of a removed gap row that borders a kept one into the kept row
  # The taps stand in a checkerboard, so a row whose neighbour goes would keep cells up to 21 um from a tap.
  foreach row $doomed {
    set box [$row getBBox]
    set neighbour ""
    foreach other [$block getRows] {
      set other_box [$other getBBox]
      if {[lsearch -exact $doomed $other] < 0 && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] \
          && ([$other_box yMax] == [$box yMin] || [$other_box yMin] == [$box yMax])} {
        set neighbour $other
      }
    }
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || ![inside [$inst getBBox] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} {
        continue
      }
      if {$gap && $neighbour ne "" && [string match TAP_* [$inst getName]]} {
        set target [$neighbour getBBox]
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        $inst setLocationOrient [$neighbour getOrient]
        $inst setLocation [lindex [$inst getLocation] 0] [$target yMin]
        $inst setPlacementStatus $status
        incr moved_taps
      } else {
        odb::dbInst_destroy $inst
        incr removed_taps
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [inside [$inst getBBox] $area]} {
      odb::dbInst_destroy $inst
      incr removed_taps
    }
  }
  foreach row $doomed {
    odb::dbRow_destroy $row
    incr removed_rows
  }
}
puts "tapcell: removed $removed_rows rows and $removed_taps taps from the partition channels and the SRAM gaps, and moved $moved_taps taps into the rows beside them"
