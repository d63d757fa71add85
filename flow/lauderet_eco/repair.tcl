# ECO repair of limits and timing

source [file join [file dirname [info script]] eco_lookup.tcl]

load_design $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
load_parasitics $::env(ECO_DIR)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]


set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst 1
}

# Give each net that crosses the partition row repeaters round its west end
# A net between the register block and the north-west runs about 2.5 mm, round the west end of the partition row,
# since the middle channel is closed to it. Repair would place its buffers along a straight line across the row, which
# the router cannot follow. So the net gets a buffer beside its driver, unless its driver is an added gate that can
# be made stronger, and a second one at the south-west corner of the row, where the rows are empty. Each leg is
# then under 1.7 mm of wire and needs no further repair. The repeaters stay locked through repair, which would
# move them towards their loads.
set partition [[unit_macro $block u_partition0] getBBox]
set south_sram [[unit_macro $block u_mask_sram4] getBBox]
set core [$block getCoreArea]
set corner_x [expr {([$core xMin] + [$partition xMin]) / 2}]
set corner_y [expr {([$south_sram yMax] + [$partition yMin]) / 2}]
set row_middle [expr {([$partition yMin] + [$partition yMax]) / 2}]
set long_nets {}
foreach net [unrouted_nets $block] {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {![$iterm isOutputSignal] && [is_added [$iterm getInst]] && ($y > $row_middle) != ($driver_y > $row_middle)} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0} {
    lappend long_nets [list $net $driver $far]
  }
}
set index 0
set strong_drivers {}
set strengthened 0
set long_buffers 0
foreach entry $long_nets {
  lassign $entry net driver far
  set loads [lmap iterm $far { get_pins [escaped_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] }]
  lassign [$driver getAvgXY] found driver_x driver_y
  set driver_inst [$driver getInst]
  if {[is_added $driver_inst] && [regexp {__nand2_1$} [[$driver_inst getMaster] getName]]} {
    $driver_inst swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__nand2_8]
    lappend strong_drivers $driver_inst
    incr strengthened
  } else {
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $loads -location [list [um $driver_x] [um $driver_y]] \
      -buffer_name eco_long_start -net_name eco_long_start
    incr long_buffers
  }
  set column [expr {$index % 6}]
  set row [expr {$index / 6}]
  set x [expr {[um $corner_x] + 24.0 * ($column - 2.5)}]
  set y [expr {[um $corner_y] + 8.0 * ($row - 6)}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_16 -load_pins $loads -location [list $x $y] \
    -buffer_name eco_long_corner -net_name eco_long_corner
  incr long_buffers
  incr index
}
puts [format "eco: repair: %d nets cross the partition row, %d repeaters added round its west end at %.1f %.1f um, %d drivers made stronger" \
  [llength $long_nets] $long_buffers [um $corner_x] [um $corner_y] $strengthened]

# Buffer the far added loads of each other frozen driver
# Repair never touches a frozen driver, so a buffer beside it takes the added loads and the frozen net keeps its
# length.
set reach [expr {200 * $dbu}]
set isolated 0
foreach net [unrouted_nets $block] {
  set driver ""
  set loads {}
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [is_added [$driver getInst]] || ![dict exists $before [$driver getInst]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && ([is_added [$iterm getInst]] || ![dict exists $before [$iterm getInst]])} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set loads {}
        break
      }
      lappend loads [get_pins [escaped_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
      lassign [$iterm getAvgXY] found x y
      set far [expr {max($far, abs($x - $driver_x) + abs($y - $driver_y))}]
    }
  }
  if {[llength $loads] == 0 || $far < $reach} {
    continue
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins $loads -location [list [um $driver_x] [um $driver_y]] \
    -buffer_name eco_isolation -net_name eco_isolated
  incr isolated
}
set isolation_buffers {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    mark_added $inst
    $inst setPlacementStatus LOCKED
    lappend isolation_buffers $inst
  }
}
puts "eco: repair: $isolated other frozen drivers given a buffer for their added loads"

# Size up the added drivers of nets that span the region
# The registers sit by their clock gates, and the select and read-back gates between them, so some of their nets
# reach across the north-west region. A stronger driver there costs no cell, where repair would add a buffer.
set sized 0
set sized_cells {}
foreach inst [added_cells $block] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(sky130_fd_sc_hd__(?:sdfrtp|a22oi|a221oi|a22o|nand2|nor2|or2|and2))_1$} $master -> base]} {
    continue
  }
  set points {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach pin [[$iterm getNet] getITerms] {
        lappend points [lrange [$pin getAvgXY] 1 2]
      }
    }
  }
  if {[llength $points] < 2} {
    continue
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set span [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
  # The and-or gates are weak at the slow corner, and the read-back gates drive the strong NAND of the leg round
  # the row, so they take the fourth size however short their nets: at the second, the repair on extracted wires
  # still buffered 26 of them.
  set weak [regexp {__a22?[12]oi$} $base]
  if {$span < 120 && !$weak} {
    continue
  }
  set size [expr {$span < 300 && !$weak ? 2 : 4}]
  set stronger [[ord::get_db] findMaster ${base}_$size]
  if {$stronger ne "NULL"} {
    $inst swapMaster $stronger
    lappend sized_cells $inst
    incr sized
  }
}
puts "eco: repair: $sized added drivers made stronger, of and-or gates and of nets over 120 um"

# Hold the legs round the partition row through this repair
# Placement estimates cannot see the way round the row, so these legs are left to the repair on extracted wires in
# the route step, and their drivers keep their sizes.
set long_held {}
foreach inst [concat $strong_drivers [lmap inst [$block getInsts] { expr {[string match eco_long_* [$inst getName]] ? $inst : [continue]} }]] {
  lappend long_held $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$iterm isOutputSignal]} {
      lappend long_held $net
    }
  }
}
# The sized drivers keep their sizes too: repair otherwise took some back down and buffered them.
lappend long_held {*}$sized_cells
foreach object $long_held {
  $object setDoNotTouch 1
}

# Hold every frozen cell, routed net and added clock cell
set held_cells {}
set frozen [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  if {![is_added $inst]} {
    dict set frozen $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  if {(![is_added $inst] || [is_clock_cell $inst]) && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
lock_frozen $block

# Repair limits, setup and hold at both corners
repair_design -slew_margin 20 -cap_margin 20
eco_repair_setup
eco_repair_hold $::env(HOLD_SLACK_MARGIN) 1

# Mark the repair's own cells as added
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    mark_added $inst
    incr repaired
  }
}
puts "eco: repair: $repaired cells added by repair"

# Clear the fill round the added cells and legalize them
# Repair puts its buffers along the nets, outside the regions too.
unlock_frozen
foreach inst $isolation_buffers {
  $inst setPlacementStatus PLACED
}
set reach [expr {10 * $dbu}]
set removed 0
foreach inst [added_cells $block] {
  set box [$inst getBBox]
  incr removed [remove_fill $block [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
    [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]]
}
puts "eco: repair: $removed fill cells removed around the added cells"
lock_frozen $block
detailed_placement
unlock_frozen
check_placement -verbose

# Release the held cells and nets
foreach object [concat $held_cells $long_held] {
  $object setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

# Check the frozen cells
set changed 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen $inst]} {
    continue
  }
  lassign [dict get $frozen $inst] master location
  if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
    puts "eco: repair: frozen cell [plain_name [$inst getName]] changed"
    incr changed
  }
  dict unset frozen $inst
}
if {$changed > 0 || [dict size $frozen] > 0} {
  error "eco: repair: $changed frozen cells changed and [dict size $frozen] removed"
}

load_parasitics $::env(ECO_DIR)
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
step_summary $block repair
write_db $::env(ECO_OUTPUT_ODB)
