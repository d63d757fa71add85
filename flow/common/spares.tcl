# Spare-cell islands

# Share the settings and samples with the procedures below
# The flow sources its hooks inside a procedure, where a plain set would stay local.
global block dbu pitch reach core samples sample_x sample_y kept_out buckets sweep_order rows_by_y row_height \
  unit_cells extra_units unit_clocks flop_buckets taken soft_boxes
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]

# Find the masters of one island
set contents {}
set island_area 0
foreach entry $::env(SPARE_CELLS) {
  lassign [split $entry :] kind cell
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
  if {$master eq "NULL"} {
    error "spares: no master sky130_fd_sc_hd__$cell"
  }
  lappend contents $kind $master
  set island_area [expr {$island_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Collect the keep-outs
set soft_boxes {}
set hard_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage isSoft]} {
    lappend soft_boxes $corners
  } else {
    lappend hard_boxes $corners
  }
}
proc in_boxes {boxes x y} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

# Sample the rows every 10 um in every fourth row
# The samples, not the cells placed so far, are what the islands must reach, because repair and the clock tree
# later put buffers into rows that hold no logic yet, such as the edge strips and the gaps between macros. A
# sample in a soft keep-out is marked, so that an island goes there only where nothing else reaches.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set step [expr {10 * $dbu}]
set sample_x {}
set sample_y {}
set kept_out {}
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] $row
  if {(([$box yMin] - [$core yMin]) / $row_height) % 4 != 0} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  for {set x [expr {[$box xMin] + $step / 2}]} {$x < [$box xMax]} {incr x $step} {
    if {[in_boxes $hard_boxes $x $y]} {
      continue
    }
    lappend sample_x $x
    lappend sample_y $y
    lappend kept_out [in_boxes $soft_boxes $x $y]
  }
}
set samples [llength $sample_x]
if {$samples == 0} {
  error "spares: the level has no rows"
}

# File the samples in squares one reach wide
set buckets [dict create]
for {set index 0} {$index < $samples} {incr index} {
  dict lappend buckets "[expr {[lindex $sample_x $index] / $reach}],[expr {[lindex $sample_y $index] / $reach}]" $index
}
proc samples_near {x y radius} {
  upvar #0 buckets buckets sample_x sample_x sample_y sample_y reach reach
  set found {}
  for {set i [expr {($x - $radius) / $reach}]} {$i <= ($x + $radius) / $reach} {incr i} {
    for {set j [expr {($y - $radius) / $reach}]} {$j <= ($y + $radius) / $reach} {incr j} {
      if {![dict exists $buckets $i,$j]} {
        continue
      }
      foreach index [dict get $buckets $i,$j] {
        if {abs([lindex $sample_x $index] - $x) + abs([lindex $sample_y $index] - $y) <= $radius} {
          lappend found $index
        }
      }
    }
  }
  return $found
}

# Give the nearest sample outside the keep-outs within a radius, or -1
proc nearest_free_sample {x y radius} {
  upvar #0 sample_x sample_x sample_y sample_y kept_out kept_out
  set best -1
  set best_distance 0
  foreach index [samples_near $x $y $radius] {
    if {[lindex $kept_out $index]} {
      continue
    }
    set distance [expr {abs([lindex $sample_x $index] - $x) + abs([lindex $sample_y $index] - $y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
  }
  return $best
}

# Lay islands on a lattice from one origin, cover what it misses and drop what is not needed
# The lattice is a checkerboard of pitch p, whose diamonds of radius p tile the plane. A lattice point within
# 20 um of a sample outside the keep-outs becomes an island there. Samples still beyond reach are then taken
# from west to east, each by the island within reach of it that covers most of the rest. Last, islands whose
# samples all lie within reach of other islands are dropped.
proc lay_islands {origin_x origin_y} {
  upvar #0 pitch pitch reach reach core core samples samples sample_x sample_x sample_y sample_y \
    kept_out kept_out sweep_order sweep_order dbu dbu
  set islands {}
  set first_i [expr {int(floor(double([$core xMin] - $pitch - $origin_x) / $pitch))}]
  set last_i [expr {int(ceil(double([$core xMax] + $pitch - $origin_x) / $pitch))}]
  set first_j [expr {int(floor(double([$core yMin] - $pitch - $origin_y) / $pitch))}]
  set last_j [expr {int(ceil(double([$core yMax] + $pitch - $origin_y) / $pitch))}]
  for {set i $first_i} {$i <= $last_i} {incr i} {
    for {set j $first_j} {$j <= $last_j} {incr j} {
      if {($i + $j) % 2 != 0} {
        continue
      }
      set sample [nearest_free_sample [expr {$origin_x + $i * $pitch}] [expr {$origin_y + $j * $pitch}] [expr {20 * $dbu}]]
      if {$sample >= 0 && $sample ni $islands} {
        lappend islands $sample
      }
    }
  }
  set lattice [llength $islands]

  # Count the islands within reach of every sample
  set cover [lrepeat $samples 0]
  foreach island $islands {
    foreach index [samples_near [lindex $sample_x $island] [lindex $sample_y $island] $reach] {
      lset cover $index [expr {[lindex $cover $index] + 1}]
    }
  }

  # Cover the samples left out, from west to east
  foreach target $sweep_order {
    if {[lindex $cover $target] > 0} {
      continue
    }
    set x [lindex $sample_x $target]
    set y [lindex $sample_y $target]
    set open {}
    foreach index [samples_near $x $y [expr {2 * $reach}]] {
      if {[lindex $cover $index] == 0} {
        lappend open $index
      }
    }
    set candidates {}
    set any {}
    foreach index [samples_near $x $y $reach] {
      lappend any $index
      if {![lindex $kept_out $index]} {
        lappend candidates $index
      }
    }
    if {[llength $candidates] == 0} {
      set candidates $any
    }
    set stride [expr {max(1, [llength $candidates] / 40)}]
    set best -1
    set best_gain -1
    for {set k 0} {$k < [llength $candidates]} {incr k $stride} {
      set candidate [lindex $candidates $k]
      set cx [lindex $sample_x $candidate]
      set cy [lindex $sample_y $candidate]
      set gain 0
      foreach index $open {
        if {abs([lindex $sample_x $index] - $cx) + abs([lindex $sample_y $index] - $cy) <= $reach} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best $candidate
        set best_gain $gain
      }
    }
    lappend islands $best
    foreach index [samples_near [lindex $sample_x $best] [lindex $sample_y $best] $reach] {
      lset cover $index [expr {[lindex $cover $index] + 1}]
    }
  }
  set filled [expr {[llength $islands] - $lattice}]

  # Drop the islands that others make redundant, those covering least alone first
  set members [dict create]
  foreach island $islands {
    dict set members $island [samples_near [lindex $sample_x $island] [lindex $sample_y $island] $reach]
  }
  set removed 1
  while {$removed} {
    set removed 0
    set ranked {}
    foreach island $islands {
      set alone 0
      foreach index [dict get $members $island] {
        if {[lindex $cover $index] == 1} {
          incr alone
        }
      }
      lappend ranked [list $island $alone]
    }
    foreach entry [lsort -integer -index 1 $ranked] {
      set island [lindex $entry 0]
      set needed 0
      foreach index [dict get $members $island] {
        if {[lindex $cover $index] < 2} {
          set needed 1
          break
        }
      }
      if {$needed} {
        continue
      }
      foreach index [dict get $members $island] {
        lset cover $index [expr {[lindex $cover $index] - 1}]
      }
      set islands [lsearch -all -inline -not -exact $islands $island]
      incr removed
    }
  }
  list $islands $lattice $filled
}

# Give the farthest that a sample lies from its nearest island point
proc worst_reach {points} {
  upvar #0 sample_x sample_x sample_y sample_y samples samples
  set worst 0
  for {set index 0} {$index < $samples} {incr index} {
    set x [lindex $sample_x $index]
    set y [lindex $sample_y $index]
    set nearest ""
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
    }
    set worst [expr {max($worst, $nearest)}]
  }
  return $worst
}

# Give the name of an instance without escapes
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Find the flip-flops and the cells of the named units
set extra_units [expr {[info exists ::env(SPARE_EXTRA_UNITS)] ? $::env(SPARE_EXTRA_UNITS) : ""}]
set unit_clocks [expr {[info exists ::env(SPARE_UNIT_CLOCKS)] ? $::env(SPARE_UNIT_CLOCKS) : ""}]
set named_units [lsort -unique [concat $extra_units [dict keys $unit_clocks]]]
set unit_cells [dict create]
set flop_buckets [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$inst findITerm SCD] ne "NULL"} {
    dict lappend flop_buckets "[expr {$x / $reach}],[expr {$y / $reach}]" [list $inst $x $y]
  }
  set name [plain_name $inst]
  foreach unit $named_units {
    if {[string first $unit. $name] == 0} {
      dict lappend unit_cells $unit [list $x $y]
    }
  }
}
foreach unit $named_units {
  if {![dict exists $unit_cells $unit]} {
    error "spares: no placed cell belongs to $unit"
  }
}

# Give the mean distance from the extra units' cells to their nearest island
proc unit_distance {islands} {
  upvar #0 unit_cells unit_cells extra_units extra_units sample_x sample_x sample_y sample_y
  set sum 0.0
  set count 0
  foreach unit $extra_units {
    foreach cell [dict get $unit_cells $unit] {
      lassign $cell x y
      set nearest ""
      foreach island $islands {
        set distance [expr {abs([lindex $sample_x $island] - $x) + abs([lindex $sample_y $island] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      set sum [expr {$sum + $nearest}]
      incr count
    }
  }
  expr {$count ? $sum / $count : 0.0}
}

# Try lattice origins a quarter period apart and keep the best
# Fewest islands wins, then the least mean distance from the extra units' cells, so that the lattice leans
# towards the units where changes are most likely.
set sweep_order {}
for {set index 0} {$index < $samples} {incr index} {
  lappend sweep_order [list $index [lindex $sample_x $index] [lindex $sample_y $index]]
}
set sweep_order [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $sweep_order]] { lindex $entry 0 }]
set best ""
for {set a 0} {$a < 4} {incr a} {
  for {set b 0} {$b < 4} {incr b} {
    lassign [lay_islands [expr {[$core xMin] + $a * $pitch / 2}] [expr {[$core yMin] + $b * $pitch / 4}]] islands lattice filled
    set score [list [llength $islands] [unit_distance $islands]]
    if {$best eq "" || [lindex $score 0] < [lindex $best 0 0] ||
        ([lindex $score 0] == [lindex $best 0 0] && [lindex $score 1] < [lindex $best 0 1])} {
      set best [list $score $islands $lattice $filled $a $b]
    }
  }
}
lassign $best score islands lattice filled origin_a origin_b
set points [lmap island $islands { list [lindex $sample_x $island] [lindex $sample_y $island] }]
puts [format "spares: lattice of pitch %.0f um from origin (%d/4, %d/4), %d islands kept, %d added for cover, %d after pruning" \
  [expr {double($pitch) / $dbu}] $origin_a $origin_b $lattice $filled [llength $points]]

# Add the extra islands
# With a fixed island count, the islands that coverage leaves over are spread along the extra units from west
# to east. Otherwise each extra unit gets one island at the centroid of its cells.
set extra_points {}
if {[info exists ::env(SPARE_ISLANDS)]} {
  set spare_count [expr {$::env(SPARE_ISLANDS) - [llength $points]}]
  if {$spare_count < 0} {
    error "spares: covering the rows takes [llength $points] islands, more than the $::env(SPARE_ISLANDS) allowed"
  }
  set cells {}
  foreach unit $extra_units {
    lappend cells {*}[dict get $unit_cells $unit]
  }
  set cells [lsort -integer -index 0 $cells]
  for {set group 0} {$group < $spare_count} {incr group} {
    lappend extra_points [lrange $cells [expr {$group * [llength $cells] / $spare_count}] \
      [expr {($group + 1) * [llength $cells] / $spare_count - 1}]]
  }
} else {
  foreach unit $extra_units {
    lappend extra_points [dict get $unit_cells $unit]
  }
}
foreach cells $extra_points {
  set sum_x 0.0
  set sum_y 0.0
  foreach cell $cells {
    set sum_x [expr {$sum_x + [lindex $cell 0]}]
    set sum_y [expr {$sum_y + [lindex $cell 1]}]
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]

  # Start from the group's cell nearest the centroid, which may fall on a macro
  # Global placement can leave that cell over a partition, where the nearest free row lies farther than the reach.
  set nearest ""
  foreach cell $cells {
    set distance [expr {abs([lindex $cell 0] - $centre_x) + abs([lindex $cell 1] - $centre_y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $cell $distance]
    }
  }
  lassign [lindex $nearest 0] x y
  set sample -1
  foreach radius [list $reach [expr {2 * $reach}] [expr {4 * $reach}]] {
    set sample [nearest_free_sample $x $y $radius]
    if {$sample >= 0} {
      break
    }
  }
  if {$sample < 0} {
    error "spares: no free row within reach of the cell at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
  }
  lappend points [list [lindex $sample_x $sample] [lindex $sample_y $sample]]
}
set extra_count [llength $extra_points]

# Number the islands from south to north
set points [lsort -integer -index 0 $points]
set points [lsort -integer -index 1 $points]

# Give the clock of the unit whose flip-flop lies nearest, where the unit has its own, or the default clock
# The search widens one reach at a time until it finds a flip-flop. Every flip-flop carries its unit's name.
proc island_clock {x y} {
  upvar #0 flop_buckets flop_buckets unit_clocks unit_clocks reach reach
  for {set ring 0} {$ring < 40} {incr ring} {
    set nearest ""
    for {set i [expr {$x / $reach - $ring}]} {$i <= $x / $reach + $ring} {incr i} {
      for {set j [expr {$y / $reach - $ring}]} {$j <= $y / $reach + $ring} {incr j} {
        if {![dict exists $flop_buckets $i,$j]} {
          continue
        }
        foreach cell [dict get $flop_buckets $i,$j] {
          lassign $cell inst cx cy
          set distance [expr {abs($cx - $x) + abs($cy - $y)}]
          if {$nearest eq "" || $distance < [lindex $nearest 1]} {
            set nearest [list $inst $distance]
          }
        }
      }
    }
    if {$nearest ne ""} {
      set name [plain_name [lindex $nearest 0]]
      dict for {unit clock} $unit_clocks {
        if {[string first $unit. $name] == 0} {
          return $clock
        }
      }
      break
    }
  }
  return $::env(SPARE_CLOCK)
}

# Find the scan enable net that the scan flip-flops share
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin ne "NULL" && [$pin getNet] ne "NULL" && [regexp {__sdf} [[$inst getMaster] getName]]} {
    dict incr enable_nets [[$pin getNet] getName]
  }
}
if {[dict size $enable_nets] == 0} {
  error "spares: no scan flip-flop has a scan enable"
}
set enable_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $enable_nets] 0]
set scan_enable [$block findNet $enable_name]

# Note the spans that fixed cells, the taps among them, take in each row
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find the free span of a width nearest a point, in the point's row or up to two rows from it
# A span in a soft keep-out counts 20 um farther.
proc free_span {x y width} {
  upvar #0 rows_by_y rows_by_y row_height row_height taken taken soft_boxes soft_boxes dbu dbu
  set best ""
  dict for {row_y rows} $rows_by_y {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$dy > 5 * $row_height / 2} {
      continue
    }
    set spans [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    foreach row $rows {
      set box [$row getBBox]
      set site [[$row getSite] getWidth]
      set start [expr {[$box xMin] + round(double($x - $width / 2 - [$box xMin]) / $site) * $site}]
      for {set k 0} {$k < 400} {incr k} {
        if {$best ne "" && $k * $site + $dy >= [lindex $best 0]} {
          break
        }
        set found 0
        foreach left [list [expr {$start - $k * $site}] [expr {$start + $k * $site}]] {
          if {$left < [$box xMin] || $left + $width > [$box xMax]} {
            continue
          }
          set clear 1
          foreach span $spans {
            if {$left < [lindex $span 1] && $left + $width > [lindex $span 0]} {
              set clear 0
              break
            }
          }
          if {$clear} {
            set cost [expr {abs($left + $width / 2 - $x) + $dy}]
            if {[in_boxes $soft_boxes [expr {$left + $width / 2}] [expr {$row_y + $row_height / 2}]]} {
              incr cost [expr {20 * $dbu}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
              set best [list $cost $row $left]
            }
            set found 1
          }
        }
        if {$found} {
          break
        }
      }
    }
  }
  return $best
}

# Build each island
# Every input is tied to the island's own tie cell, low, or high where the inactive level is 1 (RESET_B). The
# flip-flops stay free for the tree builder, which stops at a dont_touch sink, and take the clock port's net
# before the tree, the scan enable, and a scan input from the stitcher. The other cells are dont_touch.
set island_number 0
set cell_count 0
set clock_counts [dict create]
set report [open $::env(REPORTS_DIR)/spare_islands.txt w]
set by_width {}
foreach {kind master} $contents {
  lappend by_width [list $kind $master [$master getWidth]]
}
set by_width [lsort -integer -decreasing -index 2 $by_width]
foreach point $points {
  lassign $point x y
  set clock [island_clock $x $y]
  set clock_port [$block findBTerm $clock]
  if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: no clock port $clock"
  }
  dict incr clock_counts $clock
  set low [odb::dbNet_create $block spare_${island_number}_low]
  set high [odb::dbNet_create $block spare_${island_number}_high]
  foreach entry $by_width {
    lassign $entry kind master width
    set inst [odb::dbInst_create $block $master spare_${island_number}_$kind]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {$kind eq "tie"} {
        $iterm connect [expr {$pin eq "HI" ? $high : $low}]
      } elseif {[$mterm getIoType] ne "INPUT"} {
        continue
      } elseif {$pin eq "CLK"} {
        $iterm connect [$clock_port getNet]
      } elseif {$pin eq "SCE"} {
        $iterm connect $scan_enable
      } elseif {$pin eq "RESET_B"} {
        $iterm connect $high
      } elseif {$pin ne "SCD"} {
        $iterm connect $low
      }
    }
    if {![regexp {__sdf} [$master getName]]} {
      $inst setDoNotTouch 1
    }

    # Pack the cell into the nearest free span and fix it there
    # Left movable, an island's cells were scattered over up to 24 um by legalization in the partition's dense
    # rows. Fixed, they stay together and detailed placement moves the logic aside, and a later change in metal
    # finds them where they were made. The tie cell keeps a free site on each side, as the padding asks.
    set site [[[lindex [$block getRows] 0] getSite] getWidth]
    set padding [expr {[string match *conb* [$master getName]] ? $site : 0}]
    set span [free_span $x $y [expr {$width + 2 * $padding}]]
    if {$span eq ""} {
      error "spares: no free row for island $island_number at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    }
    lassign $span cost row left
    set row_y [[$row getBBox] yMin]
    dict lappend taken $row_y [list $left [expr {$left + $width + 2 * $padding}]]
    $inst setOrient [$row getOrient]
    $inst setLocation [expr {$left + $padding}] $row_y
    $inst setPlacementStatus FIRM
    incr cell_count
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  set text [format "island %d at (%.1f, %.1f) um, %d cells, clock %s" $island_number \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [llength $by_width] $clock]
  puts "spares: $text"
  puts $report $text
  incr island_number
}
close $report

# Summarize
set clock_text {}
dict for {clock count} $clock_counts {
  lappend clock_text "$count on $clock"
}
puts [format "spares: %d islands (%d extra), %d cells, %.0f um2, rows within %.1f um of an island, %s" \
  $island_number $extra_count $cell_count [expr {$island_number * $island_area}] \
  [expr {double([worst_reach $points]) / $dbu}] [join $clock_text ", "]]
