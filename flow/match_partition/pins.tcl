# Partition pins

set block [ord::get_db_block]
set lanes [expr {[$block findBTerm "tpl_entry_mask\[64\]"] eq "NULL" ? 1 : 2}]

# Name the port bits of each interface in edge order
proc bits {name indexes} {
  lmap index $indexes { format "%s\[%d\]" $name $index }
}
proc window_bins {first last} {
  set names {}
  for {set bin $first} {$bin <= $last} {incr bin} {
    for {set layer 0} {$layer < 8} {incr layer} {
      lappend names "win_hits\[[expr {64 * $layer + $bin}]\]"
    }
  }
  return $names
}
proc mask_lane {lane} {
  set names {}
  for {set bit [expr {64 * $lane}]} {$bit < 64 * ($lane + 1)} {incr bit} {
    lappend names "tpl_entry_mask\[$bit\]" "tpl_return_mask\[$bit\]"
  }
  return $names
}
proc results {first last} {
  set names {}
  for {set position $first} {$position <= $last} {incr position} {
    lappend names "res_match\[$position\]"
    for {set bit [expr {8 * $position}]} {$bit < 8 * ($position + 1)} {incr bit} {
      lappend names "res_template\[$bit\]" "res_class\[$bit\]"
    }
  }
  return $names
}
proc range_of {first count} {
  set indexes {}
  for {set index $first} {$index < $first + $count} {incr index} {
    lappend indexes $index
  }
  return $indexes
}

# Group the north edge
# The window bins run west to east in phi order above the positions that read them, and the template, which
# every position reads, enters in the middle.
set template [concat tpl_valid tpl_first tpl_last [bits tpl_address [range_of 0 7]] \
  [bits tpl_offset [range_of 0 [expr {4 * $lanes}]]] [bits tpl_class [range_of 0 [expr {8 * $lanes}]]] \
  [bits tpl_enable [range_of 0 $lanes]] [mask_lane 0]]
set north [list [window_bins 0 31] $template [window_bins 32 63]]

# Group the south edge
# The results leave in position order under their accumulators, with lane 1 of the masks, the clock, the reset
# and the scan ports in the middle.
set middle [concat core_clk core_rst_n scan_en res_done [bits scan_in [range_of 0 4]] [bits scan_out [range_of 0 4]]]
if {$lanes == 2} {
  set masks [mask_lane 1]
  set middle [concat [lrange $masks 0 63] $middle [lrange $masks 64 end]]
}
set south [list [results 0 15] $middle [results 16 31]]

# Collect the free pin slots of one layer along the die
# Pins take every second track, and met4 tracks under or beside a supply strap are left out.
proc slots {block layer_name} {
  set tech [ord::get_db_tech]
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set spacing [$layer getSpacing]
  set keep_clear [expr {[$layer getWidth] / 2 + $spacing}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] eq $layer} {
          lappend straps [list [expr {[$box xMin] - $keep_clear}] [expr {[$box xMax] + $keep_clear}]]
        }
      }
    }
  }
  set corner [expr {10 * [$layer getPitch]}]
  set found {}
  set tracks [$grid getGridX]
  for {set index 0} {$index < [llength $tracks]} {incr index 2} {
    set x [lindex $tracks $index]
    if {$x < [$die xMin] + $corner || $x > [$die xMax] - $corner} {
      continue
    }
    set clear 1
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend found [list $x $layer_name]
    }
  }
  return $found
}
set pool [lsort -integer -index 0 [concat [slots $block met2] [slots $block met4]]]

# Spread each group evenly over its share of the edge
proc place_edge {block pool groups edge} {
  set die [$block getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  set total 0
  foreach group $groups {
    incr total [llength $group]
  }
  set start 0
  set placed 0
  foreach group $groups {
    set end [expr {$start + round(double([llength $pool]) * [llength $group] / $total)}]
    set share [lrange $pool $start [expr {$end - 1}]]
    set count [llength $group]
    for {set index 0} {$index < $count} {incr index} {
      lassign [lindex $share [expr {int(($index + 0.5) * [llength $share] / $count)}]] x layer
      set size [expr {$layer eq "met2" ? {0.14 1.0} : {0.3 1.0}}]
      place_pin -pin_name [lindex $group $index] -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -pin_size $size -force_to_die_boundary
    }
    set start $end
    incr placed $count
  }
  puts [format "pins: %d on the %s edge in %d slots" $placed $edge [llength $pool]]
}
place_edge $block $pool $north north
place_edge $block $pool $south south

# Check that no port was left out
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    error "pins: [$bterm getName] has no place"
  }
}
