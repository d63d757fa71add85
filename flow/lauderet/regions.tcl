# Top placement regions

source [file join [file dirname [info script]] macro_lookup.tcl]

# Share the layout and the cell sorting with the procedures below
# The flow sources its hooks inside a procedure, where a plain set would stay local.
global core row_height site_width cell_region named_cells logic_cells load_memo
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set first_row [[lindex [$block getRows] 0] getSite]
set row_height [$first_row getHeight]
set site_width [$first_row getWidth]

# Convert database units to microns
proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Snap a box to whole rows and sites of the core
proc snap_box {x0 y0 x1 y1} {
  upvar #0 core core row_height row_height site_width site_width
  set x0 [expr {[$core xMin] + $site_width * int(ceil(double($x0 - [$core xMin]) / $site_width))}]
  set x1 [expr {[$core xMin] + $site_width * int(floor(double($x1 - [$core xMin]) / $site_width))}]
  set y0 [expr {[$core yMin] + $row_height * int(ceil(double($y0 - [$core yMin]) / $row_height))}]
  set y1 [expr {[$core yMin] + $row_height * int(floor(double($y1 - [$core yMin]) / $row_height))}]
  list $x0 $y0 $x1 $y1
}

# Give a cell's name without escapes
proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

# Name the units of each region
# A cell goes to the first region whose pattern matches its name. The cells that match the free patterns stay out
# of every region: runs_dropped and the FIFO drop count take their events from the seam join and the candidate
# output, and settle between them and the register block. The frame counters stand at the row end below the hit
# input's framing logic that enables them; in the central gap they kept only +0.035 ns at placement. Where the
# DEAD_SECTOR written copy goes is a setting, because the routed overflow and beat 0's mask path decide it.
set free_patterns {{^u_register_block\.(runs_dropped|frames_fifo_dropped)}}
set hit_patterns {{^u_hit_input\.}}
set row_end_patterns {{^u_register_block\.frames_(accepted|malformed|early|disabled)}}
if {$::env(DEAD_SECTOR_REGION) eq "row_end"} {
  lappend row_end_patterns {^u_register_block\.g_dead_sector}
} elseif {$::env(DEAD_SECTOR_REGION) ne "central_gap"} {
  error "regions: DEAD_SECTOR_REGION is '$::env(DEAD_SECTOR_REGION)', not row_end or central_gap"
}
set srams {u_mask_sram0 u_mask_sram1 u_mask_sram2 u_mask_sram3 u_mask_sram4 u_mask_sram5 u_mask_sram6 u_mask_sram7
  u_meta_sram}
set region_patterns [list hit_input $hit_patterns row_end $row_end_patterns \
  central_gap {{^u_register_block\.} {^u_core_reset\.}} \
  apb_gap {{^u_apb_bridge\.} {^u_apb_reset\.}} \
  candidate_output {{^u_candidate_output\.}} \
  north_gather {{^u_template_bank\.north_word}} \
  south_gather {{^u_template_bank\.south_word}}]
foreach sram $srams index {0 1 2 3 4 5 6 7 8} {
  lappend region_patterns port0_$index [list "^u_template_bank\\.g_port\\\[$index\\\]\\."]
}

# Sort the named cells into regions
set cell_region [dict create]
set named_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set name [plain_name $inst]
  if {![regexp {^u_\w+\.} $name]} {
    continue
  }
  set found ""
  foreach pattern $free_patterns {
    if {[regexp $pattern $name]} {
      set found free
      break
    }
  }
  if {$found eq ""} {
    foreach {region patterns} $region_patterns {
      foreach pattern $patterns {
        if {[regexp $pattern $name]} {
          set found $region
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
  }
  dict set cell_region $inst $found
  if {$found ni {"" free}} {
    dict lappend named_cells $found $inst
  }
}

# Give the region of a named cell, a dash for a named cell outside every region, or nothing for logic
proc named_region {inst} {
  upvar #0 cell_region cell_region
  if {[dict exists $cell_region $inst]} {
    set region [dict get $cell_region $inst]
    return [expr {$region in {"" free} ? "-" : $region}]
  }
  if {[[$inst getMaster] isBlock]} {
    return -
  }
  return ""
}

# Give the one region that every output of a logic cell ends in, or nothing
# The fan-out is followed through other logic. A port or a macro pin among the loads keeps the cell free.
proc load_region {inst} {
  global load_memo
  if {[info exists load_memo($inst)]} {
    return $load_memo($inst)
  }
  set load_memo($inst) -
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      lappend found -
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set region [named_region [$load getInst]]
      if {$region eq ""} {
        set region [load_region [$load getInst]]
      }
      lappend found $region
    }
  }
  set found [lsort -unique $found]
  set load_memo($inst) [expr {[llength $found] == 1 && $found ne "-" ? $found : "-"}]
}

# Give the one region that drives every input of a logic cell, or nothing
# Inputs from ports count for any region, so that a reset synchronizer's scan bypass stays beside it.
proc driver_region {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        lappend found [named_region [$driver getInst]]
      }
    }
  }
  set found [lsort -unique $found]
  expr {[llength $found] == 1 && $found ni {"" -} ? $found : "-"}
}

# Add the logic that serves one region alone
set logic_cells [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [dict exists $cell_region $inst] || ![regexp {^_\d+_$} [$inst getName]]} {
    continue
  }
  set region [load_region $inst]
  if {$region eq "-"} {
    set region [driver_region $inst]
  }
  if {$region ne "-"} {
    dict lappend logic_cells $region $inst
  }
}

# Gather the read selects into the row end's region
# A logic cell with two or more inputs from the region and no more from elsewhere joins it, level by level,
# so that the frame counters' read select (and the DEAD_SECTOR read-back, where the copy stands there) leaves the
# region as about one 32-bit word with its few select bits coming in, not as every counter bit. This takes such a
# cell from the region that it feeds.
set assigned [dict create]
dict for {region cells} $logic_cells {
  foreach inst $cells {
    dict set assigned $inst $region
  }
}
for {set round 0} {$round < 8} {incr round} {
  set added 0
  foreach inst [$block getInsts] {
    if {[dict exists $cell_region $inst] || ![regexp {^_\d+_$} [$inst getName]]} {
      continue
    }
    if {[dict exists $assigned $inst] && [dict get $assigned $inst] eq "row_end"} {
      continue
    }
    set inside 0
    set outside 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set region [named_region $source]
        if {$region eq "" && [dict exists $assigned $source]} {
          set region [dict get $assigned $source]
        }
        if {$region eq "row_end"} {
          incr inside
        } else {
          incr outside
        }
      }
    }
    if {$inside >= 2 && $outside <= $inside} {
      dict set assigned $inst row_end
      incr added
    }
  }
  if {$added == 0} {
    break
  }
}
set logic_cells [dict create]
dict for {inst region} $assigned {
  dict lappend logic_cells $region $inst
}

# Sum the area of a region's cells
proc cell_area {cells} {
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  expr {$area / [[ord::get_db_tech] getDbUnitsPerMicron] ** 2}
}

# Size the regions
# A region is filled to REGION_DENSITY by its own cells, which leaves room for the repair buffers that join it
# before legalization. The boxes follow the macros: the hit input fills the north spine's height from the west
# core edge, the candidate output the south spine's from the east edge, and the register block the central gap
# of the south SRAM row, level with the SRAMs, so that the edge strip stays open for the pin buffers.
set density $::env(REGION_DENSITY)
proc unit_area {region} {
  upvar #0 named_cells named_cells logic_cells logic_cells
  set cells [dict get $named_cells $region]
  if {[dict exists $logic_cells $region]} {
    lappend cells {*}[dict get $logic_cells $region]
  }
  cell_area $cells
}
set partition_west [[unit_macro $block u_partition0] getBBox]
set partition_east [[unit_macro $block u_partition3] getBBox]
set north_west_sram [[unit_macro $block u_mask_sram0] getBBox]
set south_east_sram [[unit_macro $block u_mask_sram7] getBBox]
set boxes [dict create]

set low [$partition_west yMax]
set high [$north_west_sram yMin]
set width [expr {round([unit_area hit_input] / $density / [um [expr {$high - $low}]] * $dbu)}]
dict set boxes hit_input [snap_box [$core xMin] $low [expr {[$core xMin] + $width}] $high]

# Hold the frame counters and the DEAD_SECTOR copy at the partition row's west end, at its south corner
# Their read selects stand with them, so that one read word and a few select bits run along the south spine to the
# register block, a shorter way than through the middle channel and the north spine, and the copy's 128 bits
# climb the row end to the active mask without crossing either spine.
set low [$partition_west yMin]
set width [expr {[$partition_west xMin] - 2 * $dbu - [$core xMin]}]
set height [expr {round([unit_area row_end] / $density / [um $width] * $dbu)}]
dict set boxes row_end [snap_box [$core xMin] $low [expr {[$core xMin] + $width}] [expr {$low + $height}]]

set low [$south_east_sram yMax]
set high [$partition_east yMin]
set width [expr {round([unit_area candidate_output] / $density / [um [expr {$high - $low}]] * $dbu)}]
dict set boxes candidate_output [snap_box [expr {[$core xMax] - $width}] $low [$core xMax] $high]

# Size the port-0 groups
# Each SRAM's pin registers and read capture register stand at its west end, where addr0, csb0 and web0 are. In a
# 40 um gap the group lies in the spine at the gap's mouth, centred on the gap and twice as wide,
# because every port-0 pin but the west ones is on the SRAM's outer edge: the gap then carries the SRAM's own pin
# wires, and its rows stay free for their buffers. With the group inside the gap, its cells and the request bus
# and read return dropping to it overflowed the gap by 3 to 8 tracks a gcell in the routing probe. Where the SRAM
# has more room to its west (the row ends and the central gap), the group stands level with it at its west side,
# as wide as a gap's rows, from the outer edge inward over the west pins.
set halo [expr {2 * $dbu}]
set gap [expr {[[[unit_macro $block u_mask_sram1] getBBox] xMin] - [$north_west_sram xMax]}]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set gap_sram [[unit_macro $block u_mask_sram6] getBBox]
set gap_west [[[unit_macro $block u_mask_sram5] getBBox] xMax]
foreach sram $srams index {0 1 2 3 4 5 6 7 8} {
  set macro [unit_macro $block $sram]
  set box [$macro getBBox]
  set north [expr {[$box yMin] > $middle}]
  set west_edge [$core xMin]
  foreach other $srams {
    set other_box [[unit_macro $block $other] getBBox]
    if {[$other_box yMin] == [$box yMin] && [$other_box xMax] <= [$box xMin]} {
      set west_edge [expr {max($west_edge, [$other_box xMax])}]
    }
  }
  if {!$north && $west_edge == [$core xMin]} {
    # The south row's west end: the group stands in the spine above the SRAM's west end, so that the request bus
    # and the read return reach it along the spine and only its pin wires run down the row end to the SRAM.
    set width [expr {2 * $gap}]
    set height [expr {round([unit_area port0_$index] / $density / [um $width] * $dbu)}]
    dict set boxes port0_$index [snap_box [$core xMin] [$box yMax] [expr {[$core xMin] + $width}] [expr {[$box yMax] + $height}]]
    continue
  }
  if {[$box xMin] - $west_edge > 2 * $gap} {
    set width [expr {$gap - 2 * $halo}]
    set reach 0
    foreach pin {csb0 web0 addr0[1] addr0[2] addr0[3] addr0[4] addr0[5] addr0[6] addr0[7]} {
      lassign [[$macro findITerm $pin] getAvgXY] found pin_x pin_y
      set reach [expr {max($reach, $north ? [$box yMax] - $pin_y : $pin_y - [$box yMin])}]
    }
    set height [expr {max(round([unit_area port0_$index] / $density / [um $width] * $dbu), $reach + 10 * $dbu)}]
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $width}]
    if {$north} {
      dict set boxes port0_$index [snap_box $x0 [expr {[$box yMax] - $height}] $x1 [$box yMax]]
    } else {
      dict set boxes port0_$index [snap_box $x0 [$box yMin] $x1 [expr {[$box yMin] + $height}]]
    }
    continue
  }
  set width [expr {2 * $gap}]
  set height [expr {round([unit_area port0_$index] / $density / [um $width] * $dbu)}]
  set x0 [expr {[$box xMin] - $gap / 2 - $width / 2}]
  set x1 [expr {$x0 + $width}]
  if {$north} {
    dict set boxes port0_$index [snap_box $x0 [expr {[$box yMin] - $height}] $x1 [$box yMin]]
  } else {
    dict set boxes port0_$index [snap_box $x0 [$box yMax] $x1 [expr {[$box yMax] + $height}]]
  }
}

# Hold the north row's read gather above the middle channel
# Its 32 bits then cross the partition row once, beside the request bus, instead of each SRAM's read word.
set middle_west [[[unit_macro $block u_partition1] getBBox] xMax]
set middle_east [[[unit_macro $block u_partition2] getBBox] xMin]
set low [$partition_west yMax]
set high [$north_west_sram yMin]
set width [expr {max($middle_east - $middle_west, round([unit_area north_gather] / $density / [um [expr {$high - $low}]] * $dbu))}]
set centre [expr {($middle_west + $middle_east) / 2}]
dict set boxes north_gather [snap_box [expr {$centre - $width / 2}] $low [expr {$centre + $width / 2}] $high]

# Hold the south row's read gather above the central gap, beside the register block that reads it
set low [[[unit_macro $block u_mask_sram5] getBBox] yMax]
set high [$partition_west yMin]
set gap_middle [expr {($gap_west + [$gap_sram xMin]) / 2}]
set width [expr {round([unit_area south_gather] / $density / [um [expr {$high - $low}]] * $dbu)}]
set width [expr {max($width, 40 * $dbu)}]
dict set boxes south_gather [snap_box [expr {$gap_middle - $width / 2}] $low [expr {$gap_middle + $width / 2}] $high]

# Draw the central gap short of SRAM 6's port-0 group
# Both regions end 10 um west of the group beside u_mask_sram6, so that neither pushes the other. The register
# block stands at the gap's north end, against the south spine, so that its traffic to the row end, the port-0
# groups and the partitions leaves into the spine, and the APB bridge just below it. The APB pins' wires then run
# up the gap, which has room for them, and none of the block's traffic takes the edge strip.
set sram6_group [dict get $boxes port0_6]
set gap_east [expr {[lindex $sram6_group 0] - 10 * $dbu}]
set gap_width [expr {$gap_east - $gap_west - $halo}]
set height [expr {round([unit_area central_gap] / $density / [um $gap_width] * $dbu)}]
dict set boxes central_gap [snap_box [expr {$gap_west + $halo}] [expr {[$gap_sram yMax] - $height}] $gap_east [$gap_sram yMax]]
set top [lindex [dict get $boxes central_gap] 1]
set height [expr {round([unit_area apb_gap] / $density / [um $gap_width] * $dbu)}]
dict set boxes apb_gap [snap_box [expr {$gap_west + $halo}] [expr {$top - $height}] $gap_east $top]

# Create the regions and fill their groups
set report [open $::env(REPORTS_DIR)/regions.txt w]
dict for {region box} $boxes {
  lassign $box x0 y0 x1 y1
  set shape [odb::dbRegion_create $block $region]
  odb::dbBox_create $shape $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $shape $region]
  set cells [dict get $named_cells $region]
  set logic [expr {[dict exists $logic_cells $region] ? [dict get $logic_cells $region] : {}}]
  foreach inst [concat $cells $logic] {
    $group addInst $inst
  }
  set fill [expr {100.0 * [unit_area $region] / ([um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]])}]
  set text [format "%s: %.1f %.1f %.1f %.1f um, %d named and %d logic cells, %.0f um2, %.0f%% of the box" $region \
    [um $x0] [um $y0] [um $x1] [um $y1] [llength $cells] [llength $logic] [unit_area $region] $fill]
  puts "regions: $text"
  puts $report $text
}
close $report
puts "regions: DEAD_SECTOR copy in $::env(DEAD_SECTOR_REGION)"
