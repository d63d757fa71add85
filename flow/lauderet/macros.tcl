# Top macro placement

source [file join [file dirname [info script]] macro_lookup.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# Snap a coordinate down to a pitch
proc snap {value pitch} {
  expr {$pitch * floor($value / $pitch + 1e-6)}
}

# Place one macro and fix it
proc put {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Keep logic out from between two macros of one row
# Only buffers and repair cells may land in a soft keep-out, so the gap stays free for the wires into the pins.
proc keep_out {block left right} {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  set blockage [odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]]
  $blockage setSoft
}

set sram [unit_macro $block u_mask_sram0]
set sram_width [expr {double([[$sram getMaster] getWidth]) / $dbu}]
set sram_height [expr {double([[$sram getMaster] getHeight]) / $dbu}]
set partition [unit_macro $block u_partition0]
set partition_width [expr {double([[$partition getMaster] getWidth]) / $dbu}]
set partition_height [expr {double([[$partition getMaster] getHeight]) / $dbu}]

# Set the bands
# Each SRAM's top edge lies 0.8 um above a multiple of 6.9 um, the global router's cell size, where its pins
# stay routable.
set edge_strip 30.0
set sram_gap 40.0
set south_spine 260.0
set sram_grid 6.9
set sram_lift 0.8
set north_sram_y [expr {[snap [expr {$die_height - $edge_strip - $sram_lift}] $sram_grid] + $sram_lift - $sram_height}]
set south_sram_y [expr {$sram_grid * ceil(($edge_strip + $sram_height - $sram_lift) / $sram_grid) + $sram_lift - $sram_height}]

# Place the north row, port 1 facing south
set north_names {u_mask_sram0 u_mask_sram1 u_meta_sram u_mask_sram2 u_mask_sram3}
set row_width [expr {5 * $sram_width + 4 * $sram_gap}]
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set north_x [snap [expr {($die_width - $row_width) / 2}] $site_width]
set column {}
set x $north_x
foreach name $north_names {
  put [unit_macro $block $name] $x $north_sram_y MX
  lappend column $x
  set x [expr {$x + $sram_width + $sram_gap}]
}

# Place the south row, port 1 facing north
# The lane-1 SRAMs sit under the north columns of lane 0, which leaves the central gap under the meta SRAM.
foreach name {u_mask_sram4 u_mask_sram5 u_mask_sram6 u_mask_sram7} x [lreplace $column 2 2] {
  put [unit_macro $block $name] $x $south_sram_y R0
}

# Read the partition's met4 strap pitch from its supply pins
set strap_centres {}
foreach mterm [[$partition getMaster] getMTerms] {
  if {[$mterm getSigType] ne "POWER"} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "met4"} {
        lappend strap_centres [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
      }
    }
  }
}
set strap_centres [lsort -real -unique $strap_centres]
if {[llength $strap_centres] < 2} {
  error "macros: the partition shows fewer than two met4 power straps"
}
set strap_pitch [expr {[lindex $strap_centres 1] - [lindex $strap_centres 0]}]

# Place the partition row over the south spine
# The south spine keeps its 260 um and the north spine, which carries the beat bus and the lane-0 broadcast, takes
# whatever the partitions leave. Partitions repeat at a whole number of strap pitches, so one top strap pattern
# lines up with the straps of all four and never lands on a partition pin. Each plain channel is the widest that
# this allows up to 40 um.
set met4_pitch [expr {double([[[ord::get_db_tech] findLayer met4] getPitch]) / $dbu}]
set stride [expr {$strap_pitch * floor(($partition_width + 40.0) / $strap_pitch + 1e-6)}]
set channel [expr {$stride - $partition_width}]

# Widen the middle channel to just under 40 um
# About 90 nets between the register block and the north SRAM row cross the partition row in the middle, which
# the narrow channel can't carry. The east pair moves by whole met4 tracks, one track short of a strap pitch, so
# its straps lie one track beside the top's lines.
set middle_extra [expr {$met4_pitch * floor((40.0 - $channel) / $met4_pitch + 1e-6)}]
set middle_channel [expr {$channel + $middle_extra}]
set row_width [expr {4 * $partition_width + 3 * $channel + $middle_extra}]
set partition_x [snap [expr {($die_width - $row_width) / 2}] $met4_pitch]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

# Line the partition row's long edges up with the global router's cells
# The router counts a cell that a macro edge cuts by its free part alone. At 260 um above the south SRAMs the row
# stood at 690.88 um, where its bottom edge left 0.88 um of its 6.9 um cell free and its top edge 4.66 um: the
# edges over at the end of the whole global route lay in those cells at the row's corners. The row takes the row
# step nearest that place at which each edge leaves at least 5.9 um of its cell free.
set partition_target [expr {$south_sram_y + $sram_height + $south_spine}]
set nearest_step [expr {round($partition_target / $row_height)}]
set partition_y ""
for {set distance 0} {$distance < 20 && $partition_y eq ""} {incr distance} {
  foreach step [list [expr {$nearest_step - $distance}] [expr {$nearest_step + $distance}]] {
    set y [expr {$step * $row_height}]
    set bottom_free [expr {fmod($y + 1e-6, $sram_grid)}]
    set top_free [expr {$sram_grid - fmod($y + $partition_height - 1e-6, $sram_grid)}]
    if {$partition_y eq "" && $bottom_free >= 5.9 && $top_free >= 5.9} {
      set partition_y $y
    }
  }
}
if {$partition_y eq ""} {
  error "floorplan: no row step near [format %.2f $partition_target] um lines the partition row up with the router's cells"
}
puts [format "floorplan: partition row at %.2f um, %.2f um of the router's cell free below it and %.2f um above" \
  $partition_y [expr {fmod($partition_y + 1e-6, $sram_grid)}] \
  [expr {$sram_grid - fmod($partition_y + $partition_height - 1e-6, $sram_grid)}]]
for {set index 0} {$index < 4} {incr index} {
  set x [expr {$partition_x + $index * $stride + ($index >= 2 ? $middle_extra : 0.0)}]
  put [unit_macro $block u_partition$index] $x $partition_y R0
}

# Keep the SRAM gaps free of logic
# The partition channels get no rows at all when the taps are added.
foreach {left right} {u_mask_sram0 u_mask_sram1 u_mask_sram1 u_meta_sram u_meta_sram u_mask_sram2 u_mask_sram2 u_mask_sram3
                      u_mask_sram4 u_mask_sram5 u_mask_sram6 u_mask_sram7} {
  keep_out $block [unit_macro $block $left] [unit_macro $block $right]
}

# Keep logic out of the edge strips along each SRAM row
# The strips are the only way along a row's outer edge, where the port-0 pins are, and a register group placed
# there draws the row's write data and read return along the strip. Only buffers and repair cells may land there.
set core [$block getCoreArea]
foreach {first last} {u_mask_sram0 u_mask_sram3 u_mask_sram4 u_mask_sram5 u_mask_sram6 u_mask_sram7} {
  set first_box [[unit_macro $block $first] getBBox]
  set last_box [[unit_macro $block $last] getBBox]
  if {[$first_box yMin] > [$core yMin] + ([$core yMax] - [$core yMin]) / 2} {
    set strip [odb::dbBlockage_create $block [$first_box xMin] [$first_box yMax] [$last_box xMax] [$core yMax]]
  } else {
    set strip [odb::dbBlockage_create $block [$first_box xMin] [$core yMin] [$last_box xMax] [$first_box yMin]]
  }
  $strip setSoft
}

puts [format "macros: north SRAM row at y %.2f, south row at y %.2f, partitions at y %.2f" \
  $north_sram_y $south_sram_y $partition_y]
puts [format "macros: partition stride %.2f um (%d strap pitches of %.2f), channels %.2f um, the middle one %.2f um" \
  $stride [expr {round($stride / $strap_pitch)}] $strap_pitch $channel $middle_channel]
