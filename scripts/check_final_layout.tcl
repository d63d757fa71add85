# Final layout targets

set failures 0
set listed_count 0
proc fail {text} {
  upvar #0 failures failures
  incr failures
  puts "final-layout: FAIL $text"
}
proc pass {text} {
  puts "final-layout: ok   $text"
}
proc require {path} {
  if {![file readable $path]} {
    puts "final-layout: FAIL cannot read $path"
    exit 1
  }
  return $path
}

# Tell whether the pending list holds a miss at exactly this figure
proc listed_miss {key} {
  if {![info exists ::env(LAYOUT_PENDING)] || $::env(LAYOUT_PENDING) eq ""} {
    return 0
  }
  set handle [open [require $::env(LAYOUT_PENDING)]]
  set text [read $handle]
  close $handle
  foreach line [split $text "\n"] {
    if {[lindex [split $line] 0] eq $key} {
      return 1
    }
  }
  return 0
}

# Read the targets and the routed layout
source [require $::env(LAYOUT_TARGETS)]
source [file join [file dirname [info script]] final_layout_limits.tcl]
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef [require $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [require $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach lef [expr {[info exists ::env(LAYOUT_LEFS)] ? $::env(LAYOUT_LEFS) : ""}] {
  read_lef [require $lef]
}
read_def [require $::env(LAYOUT_DEF)]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set level [$block getName]
if {![dict exists $limits $level]} {
  puts "final-layout: FAIL no limits for $level"
  exit 1
}
set level_limits [dict get $limits $level]
puts [format "final-layout: %s, die %.2f x %.2f um" $level [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# Tell whether an instance counts as a logic cell
# Fill and decap cells can give way to later cells, so they are not counted. Taps and antenna diodes are.
proc is_logic_cell {inst} {
  set master [$inst getMaster]
  expr {[string match CORE* [$master getType]] && [$master getType] ne "CORE_SPACER" &&
    ![regexp {__(decap|fill)} [$master getName]] && ![string match spare_* [$inst getName]]}
}

# Sum the area of the spare cells, which every utilization leaves apart
proc spare_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      set master [$inst getMaster]
      set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  return $area
}

# Sum the cell area and the row area within a box
# A cell counts where its centre lies.
proc region_use {block low_x low_y high_x high_y} {
  set rows 0.0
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
  set cells 0.0
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![is_logic_cell $inst]} {
      continue
    }
    if {![$inst isPlaced]} {
      incr unplaced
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
  list [expr {$cells / $scale}] [expr {$rows / $scale}] $unplaced
}

# Find a macro by the unit name within its instance name
proc unit_box {block unit} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.)${unit}(\\.|\$)" [string map {\\ ""} [$inst getName]]]} {
      return [$inst getBBox]
    }
  }
  puts "final-layout: FAIL no macro $unit"
  exit 1
}

# Measure the partition utilization
if {[dict exists $targets max_utilization]} {
  lassign [region_use $block [$core xMin] [$core yMin] [$core xMax] [$core yMax]] cells rows unplaced
  set utilization [expr {100.0 * $cells / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]
  puts [format "final-layout: figure utilization %.1f %%" $utilization]
  if {$unplaced > 0} {
    fail "$unplaced cells are not placed"
  }
  set spares [expr {[spare_area $block] / $dbu / $dbu}]
  puts [format "final-layout: %.0f um2 of spare cells apart, %.1f%% of the core" $spares \
    [expr {100.0 * $spares / ([$core dx] * double([$core dy]) / $dbu / $dbu)}]]
  set text [format "%.0f um2 of cells in the core without the spares, utilization %.1f%%, limit %s%%" $cells \
    $utilization [dict get $targets max_utilization]]
  if {$utilization <= [dict get $targets max_utilization]} {
    pass $text
  } elseif {[listed_miss [format "layout:%s:utilization:%.1f" [$block getName] $utilization]]} {
    puts "final-layout: listed $text, in signoff/pending"
    incr ::listed_count
  } else {
    fail $text
  }
}

# Measure the top's cell regions and partition channels
# The spines lie between the partition row and each SRAM row, and the central gap between the middle SRAMs of
# the south row, as the top floorplan places them.
if {[llength [dict get $level_limits regions]] > 0} {
  set partitions [lmap index {0 1 2 3} { unit_box $block u_partition$index }]
  set north_sram [unit_box $block u_mask_sram0]
  set west_gap_sram [unit_box $block u_mask_sram5]
  set east_gap_sram [unit_box $block u_mask_sram6]
  set south_sram [unit_box $block u_mask_sram7]
  set partition_low [tcl::mathfunc::min {*}[lmap box $partitions { $box yMin }]]
  set partition_high [tcl::mathfunc::max {*}[lmap box $partitions { $box yMax }]]
  set boxes [dict create \
    north_spine [list [$die xMin] $partition_high [$die xMax] [$north_sram yMin]] \
    central_gap [list [$west_gap_sram xMax] [$die yMin] [$east_gap_sram xMin] [$south_sram yMax]] \
    south_spine [list [$die xMin] [$south_sram yMax] [$die xMax] $partition_low]]
  set limit [dict get $level_limits region_utilization]
  foreach region [dict get $level_limits regions] {
    lassign [region_use $block {*}[dict get $boxes $region]] cells rows unplaced
    if {$rows <= 0} {
      fail "the $region has no rows"
      continue
    }
    set utilization [expr {100.0 * $cells / $rows}]
    puts [format "final-layout: figure utilization_%s %.1f %%" $region $utilization]
    set text [format "%s holds %.0f um2 of cells in %.0f um2 of rows, %.1f%%, limit %.0f%%" \
      [string map {_ " "} $region] $cells $rows $utilization $limit]
    if {$utilization <= $limit} {
      pass $text
    } else {
      fail $text
    }
  }
  if {$unplaced > 0} {
    fail "$unplaced cells are not placed"
  }

  set sorted [lsort -command {apply {{a b} { expr {[$a xMin] - [$b xMin]} }}} $partitions]
  set widths [lmap left [lrange $sorted 0 end-1] right [lrange $sorted 1 end] {
    expr {double([$right xMin] - [$left xMax]) / $dbu}
  }]
  set widest [tcl::mathfunc::max {*}$widths]
  puts [format "final-layout: figure channel_width %.2f um" $widest]
  set text "channels between partitions [join [lmap width $widths { format %.2f $width }] {, }] um, limit\
    [dict get $level_limits channel_width] um"
  if {$widest <= [dict get $level_limits channel_width] && [tcl::mathfunc::min {*}$widths] >= 0} {
    pass $text
  } else {
    fail $text
  }
}

# Give the side that a port bit must take
proc target_side {sides name} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  foreach {port first last side} $sides {
    if {$port ne $base} {
      continue
    }
    if {$first eq "*" || ($bit ne "" && $bit >= $first && $bit <= $last)} {
      return $side
    }
  }
  return ""
}

# Check every signal pin's edge and layer
set counts [dict create north 0 south 0 east 0 west 0]
set misplaced {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted [target_side [dict get $targets sides] $name]
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name has no pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      incr pin_count
      set layer [[$box getTechLayer] getName]
      set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" :
        [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
      if {$side ne "inside"} {
        dict incr counts $side
      }
      if {$side ne $wanted} {
        lappend misplaced "$name on the $side edge, not [expr {$wanted eq "" ? "any" : $wanted}]"
      }
      if {$layer ni [dict get $targets pin_layers]} {
        lappend misplaced "$name on $layer"
      }
    }
  }
}
set text "$pin_count pin shapes: [dict get $counts north] north, [dict get $counts south] south,\
  [dict get $counts east] east, [dict get $counts west] west, on [join [dict get $targets pin_layers] {, }]"
if {[llength $misplaced] == 0} {
  pass $text
} else {
  fail "$text, [llength $misplaced] misplaced, first: [join [lrange $misplaced 0 4] {; }]"
}

# Gather the layers of the signal wires
set top_level [[$tech findLayer [dict get $targets top_layer]] getRoutingLevel]
set decoder [odb::dbWireDecoder]
set signal_layers [dict create]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
        $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT $odb::dbWireDecoder_RECT]} {
      dict incr signal_layers [[$decoder getLayer] getName]
    }
  }
}
set high {}
dict for {layer count} $signal_layers {
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
    lappend high "$count on $layer"
  }
}
set used [lsort -command {apply {{a b} {
  expr {[[[ord::get_db_tech] findLayer $a] getRoutingLevel] - [[[ord::get_db_tech] findLayer $b] getRoutingLevel]}
}}} [dict keys $signal_layers]]
if {$unrouted > 0} {
  fail "$unrouted signal nets with more than one pin have no wires"
}
if {[llength $used] == 0} {
  fail "no signal net is routed"
} elseif {[llength $high] == 0} {
  pass "signal wires on [join $used {, }], none above [dict get $targets top_layer]"
} else {
  fail "signal wires above [dict get $targets top_layer]: [join $high {, }]"
}

# Gather the layers of the supply wires
# Patches that fill a via stack between its cut layers are part of the stack, not supply wires.
set supply_layers [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] ne "DRCFILL"} {
        dict incr supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set stray {}
foreach layer [dict keys $supply_layers] {
  if {$layer ni [dict get $level_limits supply_layers]} {
    lappend stray $layer
  }
}
if {[llength $stray] == 0 && [dict size $supply_layers] > 0} {
  pass "supply wires on [join [lsort [dict keys $supply_layers]] {, }]"
} else {
  fail "supply wires on [join [lsort [dict keys $supply_layers]] {, }], allowed [join [dict get $level_limits supply_layers] {, }]"
}

# Give the verdict
if {$failures} {
  puts "final-layout: $failures targets missed"
  exit 1
}
if {$listed_count} {
  puts "final-layout: all targets met but $listed_count, listed as misses in signoff/pending"
  exit 0
}
puts "final-layout: all targets met"
