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

# Buffer the far added loads of each frozen driver
# Repair never touches a frozen driver, so a buffer beside it takes the added loads and the frozen net keeps its
# length. The buffer stays locked through repair, which would move it towards its loads.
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
  if {$driver eq "" || [is_added [$driver getInst]]} {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [is_added [$iterm getInst]]} {
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        set loads {}
        break
      }
      lappend loads [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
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
puts "eco: repair: $isolated frozen drivers given a buffer for their added loads"

# Hold every frozen cell, routed net and clock gate
set held_cells {}
set frozen [dict create]
foreach inst [$block getInsts] {
  if {[is_fill $inst]} {
    continue
  }
  if {![is_added $inst]} {
    dict set frozen $inst [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  if {(![is_added $inst] || [$inst findITerm GCLK] ne "NULL") && ![$inst isDoNotTouch]} {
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
foreach inst $held_cells {
  $inst setDoNotTouch 0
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
