# Top pins

source [file join [file dirname [info script]] macro_lookup.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]

# Name the ports that match a pattern, in bit order
proc ports {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit [expr {[regexp {\[([0-9]+)\]$} $name -> index] ? $index : 0}]
      lappend found [list $name $bit]
    }
  }
  return [lmap entry [lsort -integer -index 1 $found] { lindex $entry 0 }]
}

# Collect the tracks of a layer along one edge, one in every step, clear of supply wires near that edge
# A track beside a strap stays empty so that the wire from the pin can leave straight.
proc slots {block layer_name edge low high step} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set reach [expr {20 * $dbu}]
  switch $edge {
    west { set window [list [$die xMin] $low [expr {[$die xMin] + $reach}] $high] }
    east { set window [list [expr {[$die xMax] - $reach}] $low [$die xMax] $high] }
    south { set window [list $low [$die yMin] $high [expr {[$die yMin] + $reach}]] }
  }
  lassign $window window_x0 window_y0 window_x1 window_y1
  set vertical [expr {$edge eq "south"}]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  set blocked {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $layer || [$box xMax] < $window_x0 || [$box xMin] > $window_x1
            || [$box yMax] < $window_y0 || [$box yMin] > $window_y1} {
          continue
        }
        if {$vertical} {
          lappend blocked [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
        } else {
          lappend blocked [list [expr {[$box yMin] - $clearance}] [expr {[$box yMax] + $clearance}]]
        }
      }
    }
  }
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set found {}
  set count 0
  foreach track $tracks {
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
    if {$clear && $count % $step == 0} {
      lappend found [list $track $layer_name]
    }
    incr count
  }
  return $found
}

# Spread a list of ports evenly over a list of slots on one edge
proc spread {block names pool edge} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {[llength $names] > [llength $pool]} {
    error "pins: [llength $names] ports for [llength $pool] slots on the $edge edge"
  }
  set count [llength $names]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $pool [expr {int(($index + 0.5) * [llength $pool] / $count)}]] track layer
    set along [expr {double($track) / $dbu}]
    switch $edge {
      west { set location [list [expr {double([$die xMin]) / $dbu}] $along]; set size {1.0 0.3} }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $along]; set size {1.0 0.3} }
      south {
        set location [list $along [expr {double([$die yMin]) / $dbu}]]
        set size [expr {$layer eq "met2" ? {0.14 1.0} : {0.3 1.0}}]
      }
    }
    place_pin -pin_name [lindex $names $index] -layer $layer -location $location -pin_size $size -force_to_die_boundary
  }
  puts [format "pins: %d on the %s edge in %d slots" $count $edge [llength $pool]]
}

# Place the hit stream on the west edge of the north spine
# A margin of 10 um from each macro edge keeps the pins clear of the halos. The 130 hit pins need every met3 track
# there, the other edges every second one.
# The hit and candidate pins keep revision B's places. Their bands are bounded by the partition row's first place,
# the row step at or above 260 um over the south SRAM row, not by where the row now stands.
set margin [expr {10 * $dbu}]
set south_sram_top [[[unit_macro $block u_mask_sram7] getBBox] yMax]
set row_step [[[lindex [$block getRows] 0] getSite] getHeight]
set partition_bottom [expr {$row_step * int(ceil(double($south_sram_top + 260 * $dbu) / $row_step - 1e-6))}]
set partition_top [expr {$partition_bottom + [[[unit_macro $block u_partition0] getMaster] getHeight]}]
set north_sram_bottom [[[unit_macro $block u_mask_sram0] getBBox] yMin]
set hits [concat hit_tvalid hit_tlast [ports $block {hit_tdata*}]]
spread $block $hits [slots $block met3 west [expr {$partition_top + $margin}] [expr {$north_sram_bottom - $margin}] 1] west

# Place the candidate stream on the east edge of the south spine
set candidates [concat cand_tvalid cand_tlast cand_tready [ports $block {cand_tdata*}]]
spread $block $candidates [slots $block met3 east [expr {$south_sram_top + $margin}] [expr {$partition_bottom - $margin}] 2] east

# Place APB, scan, clocks and resets on the south edge of the central gap
# The core clock takes the middle of the edge, the APB group and its clock the west half, and the scan group with the
# core reset the east half.
set gap_west [[[unit_macro $block u_mask_sram5] getBBox] xMax]
set gap_east [[[unit_macro $block u_mask_sram6] getBBox] xMin]
set pool [lsort -integer -index 0 [concat \
  [slots $block met2 south [expr {$gap_west + $margin}] [expr {$gap_east - $margin}] 2] \
  [slots $block met4 south [expr {$gap_west + $margin}] [expr {$gap_east - $margin}] 2]]]
set centre [expr {[llength $pool] / 2}]
set apb [concat apb_psel apb_penable apb_pwrite [ports $block {apb_paddr*}] [ports $block {apb_pwdata*}] \
  [ports $block {apb_prdata*}] apb_pready apb_pslverr apb_rst_n apb_clk]
set scan [concat core_rst_n scan_en scan_mode [ports $block {scan_in*}] [ports $block {scan_out*}]]
spread $block $apb [lrange $pool 0 [expr {$centre - 2}]] south
spread $block core_clk [lrange $pool $centre $centre] south
spread $block $scan [lrange $pool [expr {$centre + 2}] end] south

# Check that every port has a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "pins: [$bterm getName] has no place"
  }
}
