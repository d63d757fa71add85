# ECO placement beside the hit input and the register block

source [file join [file dirname [info script]] eco_lookup.tcl]

load_design $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set north [eco_region $block]
set south [register_block_region $block]
set added [added_cells $block]
foreach name {north south} {
  set use_before($name) [region_use $block [set $name]]
}

# Give each added cell its region
set home [dict create]
foreach inst $added {
  dict set home $inst [expr {[beside_register_block $inst] ? $south : $north}]
}
puts [format "eco: place: %d cells beside the hit input, %d beside the register block" \
  [llength [lsearch -all [dict values $home] $north]] [llength [lsearch -all [dict values $home] $south]]]

# Keep each cell to the pins on its own side of the partition row
# The nets that cross the row get repeaters of their own round its west end in the repair step, so a pin on the
# far side pulls nothing here.
set partition [[unit_macro $block u_partition0] getBBox]
set row_middle [expr {([$partition yMin] + [$partition yMax]) / 2}]
proc same_side {y home} {
  global north row_middle
  expr {($home eq $north) == ($y > $row_middle)}
}

# Start each added cell at the middle of its pins
# Nets of more than 64 pins (reset, scan enable) pull nothing, and a gated clock pulls eight times to keep each
# gate's registers close.
set position [dict create]
foreach inst $added {
  lassign [dict get $home $inst] x0 y0 x1 y1
  dict set position $inst [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
set nets [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 64} {
      continue
    }
    dict set nets $net 1
  }
}
set pulls {}
foreach net [dict keys $nets] {
  set weight 1
  set fixed {}
  set movable {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "GCLK"} {
      set weight 8
    }
    if {[is_added [$iterm getInst]]} {
      lappend movable [$iterm getInst]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend fixed [list $x $y]
    }
  }
  lappend pulls [list $fixed $movable $weight]
}
for {set round 0} {$round < 40} {incr round} {
  set sums [dict create]
  foreach pull $pulls {
    lassign $pull fixed movable weight
    if {[llength $fixed] + [llength $movable] < 2} {
      continue
    }
    foreach inst $movable {
      set own_home [dict get $home $inst]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach point $fixed {
        lassign $point x y
        if {![same_side $y $own_home]} {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach other $movable {
        if {$other eq $inst || [dict get $home $other] ne $own_home} {
          continue
        }
        lassign [dict get $position $other] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count == 0} {
        continue
      }
      set pull_x [expr {$weight * $sum_x / $count}]
      set pull_y [expr {$weight * $sum_y / $count}]
      if {[dict exists $sums $inst]} {
        lassign [dict get $sums $inst] total_x total_y total_weight
        dict set sums $inst [list [expr {$total_x + $pull_x}] [expr {$total_y + $pull_y}] [expr {$total_weight + $weight}]]
      } else {
        dict set sums $inst [list $pull_x $pull_y $weight]
      }
    }
  }
  dict for {inst sum} $sums {
    lassign $sum sum_x sum_y total_weight
    lassign [dict get $home $inst] x0 y0 x1 y1
    set width [[$inst getMaster] getWidth]
    set x [expr {min(max($sum_x / $total_weight, $x0 + $width), $x1 - 2 * $width)}]
    set y [expr {min(max($sum_y / $total_weight, $y0 + $row_height), $y1 - 2 * $row_height)}]
    dict set position $inst [list $x $y]
  }
}

# Clear the fill in both regions
set removed [expr {[remove_fill $block $north] + [remove_fill $block $south]}]
puts "eco: place: $removed fill cells removed in the regions"

# Find the free stretches of each row in the regions
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set stretches [dict create]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach region [list $north $south] {
    lassign $region x0 y0 x1 y1
    if {[$row_box yMin] < $y0 || [$row_box yMax] > $y1} {
      continue
    }
    set low [expr {max([$row_box xMin], $x0)}]
    set high [expr {min([$row_box xMax], $x1)}]
    if {$high > $low} {
      dict lappend stretches [$row_box yMin] [list $low $high]
    }
  }
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[is_added $inst] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict for {y row} $stretches {
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}
dict for {y row} $stretches {
  set free {}
  foreach stretch $row {
    lassign $stretch low high
    set start $low
    if {[dict exists $taken $y]} {
      foreach span [lsort -integer -index 0 [dict get $taken $y]] {
        lassign $span span_low span_high
        if {$span_high <= $start || $span_low >= $high} {
          continue
        }
        if {$span_low > $start} {
          lappend free [list $start $span_low]
        }
        set start [expr {max($start, $span_high)}]
      }
    }
    if {$high > $start} {
      lappend free [list $start $high]
    }
  }
  dict set stretches $y $free
}

# Put a cell into the nearest free stretch of its region
proc take_room {inst x y region} {
  global stretches site_width
  lassign $region region_x0 region_y0 region_x1 region_y1
  set x [expr {round($x)}]
  set y [expr {round($y)}]
  set width [[$inst getMaster] getWidth]
  set best ""
  dict for {row_y free} $stretches {
    set row_distance [expr {abs($row_y - $y)}]
    if {$row_y < $region_y0 || $row_y >= $region_y1 || ($best ne "" && $row_distance >= [lindex $best 0])} {
      continue
    }
    set index 0
    foreach stretch $free {
      lassign $stretch low high
      set low [expr {$region_x0 + (($low - $region_x0 + $site_width - 1) / $site_width) * $site_width}]
      if {$low >= $region_x0 && $high <= $region_x1 && $high - $low >= $width} {
        set left [expr {min(max($x - $width / 2, $low), $high - $width)}]
        set left [expr {max($region_x0 + (($left - $region_x0) / $site_width) * $site_width, $low)}]
        set cost [expr {$row_distance + abs($left + $width / 2 - $x)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row_y $index $left]
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    error "eco: place: no room left in its region for [plain_name [$inst getName]]"
  }
  lassign $best cost row_y index left
  lassign [lindex [dict get $stretches $row_y] $index] low high
  set pieces {}
  if {$left > $low} {
    lappend pieces [list $low $left]
  }
  if {$high > $left + $width} {
    lappend pieces [list [expr {$left + $width}] $high]
  }
  dict set stretches $row_y [lreplace [dict get $stretches $row_y] $index $index {*}$pieces]
  $inst setLocation $left $row_y
  $inst setPlacementStatus PLACED
}

# Place each clock gate beside a leaf buffer and its registers round the gate
# The gate takes its clock from the leaf's input net. The taps share the gates evenly, at most two a leaf, and a
# later tap costs 2 um of distance a picosecond, a leaf's second gate 100 um. A leaf needs free room within 30 um
# for its groups and half again, because the frozen registers crowd many leaves. The other cells follow, those
# deep inside their region first, so that the cells piled on its edge spread inwards.
proc free_room {x y reach {least 0}} {
  global stretches row_height
  set room 0
  dict for {row_y free} $stretches {
    if {abs($row_y - $y) > $reach} {
      continue
    }
    foreach stretch $free {
      lassign $stretch low high
      set overlap [expr {min($high, $x + $reach) - max($low, $x - $reach)}]
      if {$overlap > 0 && $high - $low >= $least} {
        incr room $overlap
      }
    }
  }
  expr {$room * $row_height}
}

# Find compact room for a gate and its registers near a point
# A gated clock of eight registers within 12 um of a point keeps the gate's load near 30 fF, and so its delay and
# slew within the frozen tree's. Room counts only in free stretches that hold a register. The nearest point within
# the radius with that room is given with 1, else the point with the most room with 0.
proc cluster_centre {x y area width radius} {
  global dbu north
  lassign $north x0 y0 x1 y1
  set best ""
  set roomiest ""
  set window [expr {12 * $dbu}]
  for {set dy -$radius} {$dy <= $radius} {incr dy 3} {
    for {set dx -$radius} {$dx <= $radius} {incr dx 3} {
      set distance [expr {abs($dx) + abs($dy)}]
      if {$best ne "" && $distance >= [lindex $best 0]} {
        continue
      }
      set centre_x [expr {$x + $dx * $dbu}]
      set centre_y [expr {$y + $dy * $dbu}]
      if {$centre_x - $window < $x0 || $centre_x + $window > $x1 || $centre_y - $window < $y0 || $centre_y + $window > $y1} {
        continue
      }
      set room [free_room $centre_x $centre_y $window $width]
      if {$room >= 1.3 * $area} {
        set best [list $distance $centre_x $centre_y]
      } elseif {$roomiest eq "" || $room > [lindex $roomiest 0]} {
        set roomiest [list $room $centre_x $centre_y]
      }
    }
  }
  if {$best eq ""} {
    return [concat [lrange $roomiest 1 2] 0]
  }
  concat [lrange $best 1 2] 1
}
set spans {}
set branches {}
set crowded 0

set reach [expr {30 * $dbu}]
set leaves [region_leaves $block $north]
set taps [lsort -unique [lmap leaf $leaves { pin_net [lindex $leaf 0] A }]]
set gates [lmap inst $added { expr {[$inst findITerm GCLK] ne "NULL" ? $inst : [continue]} }]
set tap_quota [expr {([llength $gates] + [llength $taps] - 1) / [llength $taps]}]
set earliest_tap [tcl::mathfunc::min {*}[lmap leaf $leaves { [odb::dbDoubleProperty_find [lindex $leaf 0] eco_tap_arrival] getValue }]]
puts "eco: place: [llength $gates] clock gates on [llength $taps] taps, at most $tap_quota a tap"
foreach gate $gates {
  $gate swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__sdlclkp_4]
}
set tap_gates [dict create]
set leaf_gates [dict create]
set groups {}
set grouped [dict create]
foreach inst $gates {
  set members [list $inst]
  foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$load getInst] ne $inst} {
      lappend members [$load getInst]
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  set area 0
  foreach member $members {
    lassign [dict get $position $member] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set area [expr {$area + [[$member getMaster] getWidth] * [[$member getMaster] getHeight]}]
    dict set grouped $member 1
  }
  set middle_x [expr {$sum_x / [llength $members]}]
  set middle_y [expr {$sum_y / [llength $members]}]
  set width [tcl::mathfunc::max {*}[lmap member [lrange $members 1 end] { [$member getMaster] getWidth }]]
  # Room counts first only in stretches that hold a register, then, if no leaf has that, in any stretch.
  set best ""
  foreach least [list $width 0] {
    foreach leaf $leaves {
      lassign $leaf leaf_inst x y
      set tap [pin_net $leaf_inst A]
      set on_leaf [expr {[dict exists $leaf_gates $leaf_inst] ? [dict get $leaf_gates $leaf_inst] : 0}]
      if {([dict exists $tap_gates $tap] && [dict get $tap_gates $tap] >= $tap_quota) || $on_leaf >= 2
          || [free_room $x $y $reach $least] < 1.5 * ($on_leaf + 1) * $area} {
        continue
      }
      set late [expr {[[odb::dbDoubleProperty_find $leaf_inst eco_tap_arrival] getValue] - $earliest_tap}]
      set cost [expr {abs($x - $middle_x) + abs($y - $middle_y) + (2000.0 * $late + 100.0 * $on_leaf) * $dbu}]
      if {$best eq "" || $cost < [lindex $best 1]} {
        set best [list $leaf $cost]
      }
    }
    if {$best ne ""} {
      break
    }
  }
  if {$best eq ""} {
    error "eco: place: no leaf buffer of the core clock tree in the region has room for [plain_name [$inst getName]]"
  }
  lassign [lindex $best 0] leaf_inst x y
  dict incr tap_gates [pin_net $leaf_inst A]
  dict incr leaf_gates $leaf_inst
  odb::dbStringProperty_create $inst eco_leaf [$leaf_inst getName]
  # The registers take compact room within 24 um of the leaf's input pin, and the gate stands among them, so that
  # both its branch of the tap and its gated clock stay short. A gate beside the pin with its registers wherever
  # room was left gave up to 53 fF of gated clock; a gate with its registers up to 120 um off slowed its tap so much
  # that ten gates had to move to other taps.
  lassign [cluster_centre $x $y $area $width 24] centre_x centre_y near
  if {!$near} {
    incr crowded
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach member [lrange $members 1 end] {
    take_room $member $centre_x $centre_y $north
    set box [$member getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  take_room $inst [expr {$sum_x / ([llength $members] - 1)}] [expr {$sum_y / ([llength $members] - 1)}] $north
  set box [$inst getBBox]
  set gate_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set gate_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set span 0
  foreach member [lrange $members 1 end] {
    set box [$member getBBox]
    set span [expr {max($span, abs(([$box xMin] + [$box xMax]) / 2 - $gate_x) + abs(([$box yMin] + [$box yMax]) / 2 - $gate_y))}]
  }
  lappend spans [um $span]
  lappend branches [um [expr {abs($gate_x - $x) + abs($gate_y - $y)}]]
}
set others {}
puts [format "eco: place: %d gates placed, %d of them without compact room for their registers, %.1f to %.1f um from their leaf's input pin, farthest register %.1f to %.1f um from its gate" \
  [llength $gates] $crowded [tcl::mathfunc::min {*}$branches] [tcl::mathfunc::max {*}$branches] [tcl::mathfunc::min {*}$spans] [tcl::mathfunc::max {*}$spans]]
dict for {inst point} $position {
  if {[dict exists $grouped $inst]} {
    continue
  }
  lassign $point x y
  lassign [dict get $home $inst] x0 y0 x1 y1
  lappend others [list $inst $point [expr {min($x - $x0, $x1 - $x, $y - $y0, $y1 - $y)}]]
}
foreach entry [lsort -real -decreasing -index 2 $others] {
  lassign $entry inst point
  take_room $inst {*}$point [dict get $home $inst]
}

# Give each gate's registers the nearest copy of the core reset and of the scan enable
# The insert step joined every new register to the copies at the hit input's register nearest the region, which
# would need a new tree of buffers for 240 loads. The frozen trees already reach every part of the region, so each
# cluster takes the nearest frozen copy of the same net, behind a buffer of at least the fourth size that has room
# for sixteen more loads.
proc tree_root {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![is_repeater $driver]} {
      return [list $net $driver]
    }
    set net [pin_net $driver A]
  }
  error "eco: place: no root found behind [plain_name [$net getName]]"
}
proc frozen_copies {block pin root region} {
  lassign $region x0 y0 x1 y1
  set copies {}
  set seen [dict create]
  foreach inst [$block getInsts] {
    if {[is_added $inst] || [$inst findITerm $pin] eq "NULL" || [[$inst findITerm $pin] getNet] eq "NULL"} {
      continue
    }
    set net [[$inst findITerm $pin] getNet]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [is_added [$driver getInst]] || ![regexp {_(4|6|8|12|16)$} [[[$driver getInst] getMaster] getName]]
        || [llength [$net getITerms]] > 40 || [tree_root $net] ne $root} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    if {$x < $x0 - 100000 || $x > $x1 + 100000 || $y < $y0 - 100000 || $y > $y1 + 100000} {
      continue
    }
    lappend copies [list $net $x $y]
  }
  return $copies
}
set retied [dict create]
foreach pin {RESET_B SCE} {
  set sample [lindex [lmap inst $added { expr {[is_scan_flop $inst] ? $inst : [continue]} }] 0]
  set root [tree_root [pin_net $sample $pin]]
  set copies [frozen_copies $block $pin $root $north]
  set taken [dict create]
  foreach gate $gates {
    set members [lmap load [[pin_net $gate GCLK] getITerms] { expr {[$load getInst] ne $gate ? [$load getInst] : [continue]} }]
    if {$pin eq "SCE"} {
      lappend members $gate
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [[$member findITerm $pin] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set middle_x [expr {$sum_x / [llength $members]}]
    set middle_y [expr {$sum_y / [llength $members]}]
    set best ""
    foreach copy $copies {
      lassign $copy net x y
      set count [expr {[dict exists $taken $net] ? [dict get $taken $net] : 0}]
      set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
      if {$count + [llength $members] <= 16 && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $net $distance]
      }
    }
    if {$best eq ""} {
      continue
    }
    set net [lindex $best 0]
    dict incr taken $net [llength $members]
    reroute_net $net
    foreach member $members {
      set iterm [$member findITerm $pin]
      $iterm disconnect
      $iterm connect $net
    }
    dict incr retied $pin [llength $members]
  }
  puts "eco: place: [expr {[dict exists $retied $pin] ? [dict get $retied $pin] : 0}] $pin pins moved to [dict size $taken] frozen copies near their registers"
}

# Legalize the added cells with every frozen cell locked
lock_frozen $block
detailed_placement
unlock_frozen
check_placement -verbose

# Check that every added cell lies in its region
set outside 0
foreach inst $added {
  lassign [dict get $home $inst] x0 y0 x1 y1
  set box [$inst getBBox]
  if {[$box xMin] < $x0 || [$box xMax] > $x1 || [$box yMin] < $y0 || [$box yMax] > $y1} {
    incr outside
  }
}
if {$outside > 0} {
  error "eco: place: $outside added cells fall outside their regions"
}
foreach name {north south} label {"beside the hit input" "beside the register block"} {
  puts [format "eco: place: region %s %.1f %.1f to %.1f %.1f um, utilization %.1f%% before, %.1f%% after" $label \
    {*}[lmap value [set $name] { um $value }] $use_before($name) [region_use $block [set $name]]]
}

load_parasitics $::env(ECO_DIR)
step_summary $block place
write_db $::env(ECO_OUTPUT_ODB)
