# ECO lookup

source [file join $::env(PROJECT_ROOT) flow common scan.tcl]
source [file join $::env(PROJECT_ROOT) flow lauderet macro_lookup.tcl]
source [file join $::env(PROJECT_ROOT) flow lauderet clock_lookup.tcl]
source $::env(ECO_REPAIR)

# Give a database name without the escapes of its brackets
proc plain_name {name} {
  string map {\\ {}} $name
}

# Give the database form of a flattened name, brackets escaped
proc escaped_name {name} {
  string map {[ \\[ ] \\]} $name
}

# Convert database units to microns
proc um {value} {
  expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}
}

# Find the one flip-flop of a register, such as u_hit_input.input_data[5]
proc register_flop {block register} {
  if {![info exists ::flops_by_register]} {
    set ::flops_by_register [dict create]
    foreach inst [$block getInsts] {
      if {[regexp {^(.*)\$_[A-Z0-9_]+_$} [plain_name [$inst getName]] -> name]} {
        dict lappend ::flops_by_register $name $inst
      }
    }
  }
  if {![dict exists $::flops_by_register $register] || [llength [dict get $::flops_by_register $register]] != 1} {
    error "eco: no single flip-flop for the register $register"
  }
  return [dict get $::flops_by_register $register]
}

# Give the net on a pin, or fail
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [plain_name [$inst getName]]/$pin joins no net"
  }
  return [$iterm getNet]
}

# Mark a cell as added by the ECO
proc mark_added {inst} {
  odb::dbBoolProperty_create $inst eco_added 1
}

proc is_added {inst} {
  expr {[odb::dbBoolProperty_find $inst eco_added] ne "NULL"}
}

# Tell the added clock cells: the gates and the buffers that drive them
proc is_clock_cell {inst} {
  set output [$inst findITerm X]
  expr {[$inst findITerm GCLK] ne "NULL" || ($output ne "NULL" && [$output getNet] ne "NULL"
    && [[$output getNet] getSigType] eq "CLOCK")}
}

# Tell fill cells by their masters
proc is_fill {inst} {
  expr {[[$inst getMaster] getName] in $::env(FILL_CELLS)}
}

# Give the cells that the ECO added
proc added_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    if {[is_added $inst]} {
      lappend cells $inst
    }
  }
  return $cells
}

# Drop a net's wires once its pins change, so that it is routed anew
proc reroute_net {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Give the signal nets that wait for routing
proc unrouted_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend nets $net
    }
  }
  return $nets
}

# Tell a repeater: one input A, one output, buffer or inverter
proc is_repeater {inst} {
  regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv)_\d+$} [[$inst getMaster] getName]
}

# Find the north spine from the core's west edge to the gap east of u_mask_sram0
proc eco_region {block} {
  set first [[unit_macro $block u_mask_sram0] getBBox]
  set second [[unit_macro $block u_mask_sram1] getBBox]
  set partition [[unit_macro $block u_partition0] getBBox]
  set core [$block getCoreArea]
  list [$core xMin] [$partition yMax] [expr {([$first xMax] + [$second xMin]) / 2}] [$first yMin]
}

# Find the register block's box with 40 um round it
proc register_block_region {block} {
  set low_x ""
  foreach inst [$block getInsts] {
    if {![string match u_register_block.* [$inst getName]] || [is_added $inst]} {
      continue
    }
    set box [$inst getBBox]
    if {$low_x eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low_x low_y high_x high_y
    }
    set low_x [expr {min($low_x, [$box xMin])}]
    set low_y [expr {min($low_y, [$box yMin])}]
    set high_x [expr {max($high_x, [$box xMax])}]
    set high_y [expr {max($high_y, [$box yMax])}]
  }
  set margin [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set core [$block getCoreArea]
  list [expr {max($low_x - $margin, [$core xMin])}] [expr {max($low_y - $margin, [$core yMin])}] \
    [expr {min($high_x + $margin, [$core xMax])}] [expr {min($high_y + $margin, [$core yMax])}]
}

# Tell an added cell that belongs beside the register block
proc beside_register_block {inst} {
  expr {[odb::dbBoolProperty_find $inst eco_beside_register_block] ne "NULL"}
}

# Find the channels between neighbouring partitions, west to east
proc partition_channels {block} {
  set channels {}
  foreach west {0 1 2} {
    set west_box [[unit_macro $block u_partition$west] getBBox]
    set east_box [[unit_macro $block u_partition[expr {$west + 1}]] getBBox]
    lappend channels [list [$west_box xMax] [$west_box yMin] [$east_box xMin] [$west_box yMax]]
  }
  return $channels
}

# Find the middle channel, between u_partition1 and u_partition2
proc middle_channel {block} {
  set west [[unit_macro $block u_partition1] getBBox]
  set east [[unit_macro $block u_partition2] getBBox]
  list [$west xMax] [$west yMin] [$east xMin] [$west yMax]
}

# Collect the ungated leaf buffers of the core clock tree in a box
proc region_leaves {block box} {
  lassign $box low_x low_y high_x high_y
  set leaves {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm X]
    set input [$inst findITerm A]
    if {[is_added $inst] || $output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    lassign [$input getAvgXY] found x y
    if {$x < $low_x || $x > $high_x || $y < $low_y || $y > $high_y} {
      continue
    }
    set drives_register 0
    foreach load [[$output getNet] getITerms] {
      if {[[$load getMTerm] getName] eq "CLK" && [[$load getInst] findITerm GCLK] eq "NULL"} {
        set drives_register 1
        break
      }
    }
    if {$drives_register && [clock_port [$input getNet] 0] eq "core_clk"} {
      lappend leaves [list $inst $x $y]
    }
  }
  return $leaves
}

# Measure the utilization of a box
proc region_use {block box} {
  lassign $box low_x low_y high_x high_y
  set rows 0.0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set x0 [expr {max([$row_box xMin], $low_x)}]
    set x1 [expr {min([$row_box xMax], $high_x)}]
    set y0 [expr {max([$row_box yMin], $low_y)}]
    set y1 [expr {min([$row_box yMax], $high_y)}]
    if {$x1 > $x0 && $y1 > $y0} {
      set rows [expr {$rows + double($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [is_fill $inst]} {
      continue
    }
    set cell_box [$inst getBBox]
    set x [expr {([$cell_box xMin] + [$cell_box xMax]) / 2}]
    set y [expr {([$cell_box yMin] + [$cell_box yMax]) / 2}]
    if {$x >= $low_x && $x < $high_x && $y >= $low_y && $y < $high_y} {
      set cells [expr {$cells + double([$cell_box dx]) * [$cell_box dy]}]
    }
  }
  expr {100.0 * $cells / $rows}
}

# Remove the fill cells that overlap a box, in database units
proc remove_fill {block box} {
  lassign $box low_x low_y high_x high_y
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_fill $inst]} {
      continue
    }
    set cell_box [$inst getBBox]
    if {[$cell_box xMax] > $low_x && [$cell_box xMin] < $high_x && [$cell_box yMax] > $low_y && [$cell_box yMin] < $high_y} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}

# Lock every placed frozen cell, so that legalization moves only the ECO's own
proc lock_frozen {block} {
  set ::locked {}
  foreach inst [$block getInsts] {
    if {![is_added $inst] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend ::locked $inst
    }
  }
}

proc unlock_frozen {} {
  foreach inst $::locked {
    $inst setPlacementStatus PLACED
  }
  set ::locked {}
}

# Load the cells of both corners, the design and its constraints
proc load_design {odb} {
  define_corners {*}$::env(CORNERS)
  foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
      read_liberty -corner $corner $library
    }
  }
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $::env(LAYOUT_SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
}

# Give the timer extracted wires where they exist and estimates elsewhere
# Extraction gives a net without wires no capacitance, so such nets are cut from the SPEF and keep placement
# estimates. The estimates go through a SPEF of their own, read first, because the timer keeps a net's values from
# an earlier SPEF over later estimates.
proc load_parasitics {folder} {
  foreach corner $::env(CORNERS) {
    define_process_corner -ext_model_index 0 X
    eco_extract $::env(ECO_RC_[string toupper $corner])
    set spef [file join $folder $corner.spef]
    write_spef $spef.full
    set source [open $spef.full]
    set target [open $spef w]
    set keep 1
    while {[gets $source line] >= 0} {
      if {[string match {\*D_NET *} $line]} {
        set keep [expr {![regexp {^\*D_NET \S+ 0$} $line]}]
      }
      if {$keep} {
        puts $target $line
      }
      if {[string match {\*END*} $line]} {
        set keep 1
      }
    }
    close $source
    close $target
    file delete $spef.full
  }
  estimate_parasitics -placement -spef_file [file join $folder estimates.spef]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner [file join $folder estimates_$corner.spef]
    read_spef -corner $corner [file join $folder $corner.spef]
  }
}

# Give the worst setup and hold slack of each corner, in ns
proc corner_slacks {} {
  set figures {}
  foreach corner $::env(CORNERS) {
    set scene [sta::find_corner $corner]
    lappend figures $corner [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::worst_slack_scene $scene min]}]
  }
  return $figures
}

# Give the slow corner's nominal clock arrival at each added register
# The late arrival is divided by its 5% derate, as the frozen tree's figures are.
proc added_sink_arrivals {block} {
  set arrivals {}
  foreach inst [added_cells $block] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    set arrival [get_property [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/CLK] arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      set arrival ""
    }
    lappend arrivals [list [plain_name [$inst getName]] [expr {$arrival eq "" ? "" : $arrival / 1.05}]]
  }
  return $arrivals
}

# Print the figures of a step
proc step_summary {block step {drc ""} {antennas ""}} {
  set added 0
  foreach inst [$block getInsts] {
    incr added [is_added $inst]
  }
  set line [format "eco: %s: %d cells added, %d nets to route" $step $added [llength [unrouted_nets $block]]]
  if {[info exists ::rerouted]} {
    append line [format ", %d nets rerouted" $::rerouted]
  }
  foreach {corner setup hold} [corner_slacks] {
    append line [format ", %s setup %.3f hold %.3f ns" $corner $setup $hold]
  }
  set times {}
  foreach entry [added_sink_arrivals $block] {
    if {[lindex $entry 1] ne ""} {
      lappend times [lindex $entry 1]
    }
  }
  if {[llength $times]} {
    append line [format ", added sinks %.3f to %.3f ns against %.3f to %.3f ns frozen" [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [[odb::dbDoubleProperty_find $block eco_clock_earliest] getValue] \
      [[odb::dbDoubleProperty_find $block eco_clock_latest] getValue]]
  } else {
    append line ", added sinks not clocked yet"
  }
  if {$drc ne ""} {
    append line ", $drc router violations"
  }
  if {$antennas ne ""} {
    append line ", $antennas antenna violations"
  }
  puts $line
}

# Record the wire length of every routed net
proc wire_lengths {block} {
  set lengths [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      dict set lengths $net [[$net getWire] getLength]
    }
  }
  return $lengths
}

# List the nets whose wires changed since a record of wire lengths
proc changed_wires {block before} {
  set changed {}
  dict for {net length} [wire_lengths $block] {
    if {![dict exists $before $net] || [dict get $before $net] != $length} {
      lappend changed $net
    }
  }
  return $changed
}

# Give the nominal arrivals at the register clock pins on a net
proc net_sinks {net} {
  set arrivals {}
  foreach load [$net getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [[$load getInst] findITerm GCLK] eq "NULL"} {
      lappend arrivals [expr {[get_property [get_pins [escaped_name [[$load getInst] getName]]/CLK] arrival_max_rise] / 1.05}]
    }
  }
  lsort -real $arrivals
}

# Count the added registers, and the frozen registers behind the tapped nets, that fall outside the frozen range
# A tapped net feeds a new clock buffer, and the frozen registers behind it sit one or two buffers down.
proc clock_range_misses {block step} {
  set earliest [[odb::dbDoubleProperty_find $block eco_clock_earliest] getValue]
  set latest [[odb::dbDoubleProperty_find $block eco_clock_latest] getValue]
  set misses 0
  foreach entry [added_sink_arrivals $block] {
    lassign $entry name arrival
    if {$arrival eq "" || $arrival < $earliest || $arrival > $latest} {
      puts "eco: $step: added register $name at $arrival ns outside the frozen range"
      incr misses
    }
  }
  set taps {}
  foreach inst [added_cells $block] {
    if {[$inst findITerm X] ne "NULL" && [[pin_net $inst X] getSigType] eq "CLOCK"} {
      lappend taps [pin_net $inst A]
    }
  }
  foreach leaf [region_leaves $block [eco_region $block]] {
    set feeding [pin_net [lindex $leaf 0] A]
    set upstream ""
    foreach iterm [$feeding getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
        set upstream [pin_net [$iterm getInst] A]
      }
    }
    if {$feeding ni $taps && $upstream ni $taps} {
      continue
    }
    foreach arrival [net_sinks [pin_net [lindex $leaf 0] X]] {
      if {$arrival < $earliest || $arrival > $latest} {
        puts [format "eco: %s: frozen register behind %s at %.3f ns outside the frozen range" $step \
          [plain_name [[lindex $leaf 0] getName]] $arrival]
        incr misses
      }
    }
  }
  return $misses
}

# Join the new clock buffers to their input nets again inside an incremental routing session
# Those nets keep their frozen wires, and the router adds only the branch to each buffer.
proc join_clock_taps {block} {
  set joined 0
  foreach inst [added_cells $block] {
    if {[$inst findITerm GCLK] eq "NULL" && [is_clock_cell $inst]} {
      set input [$inst findITerm A]
      set net [$input getNet]
      $input disconnect
      $input connect $net
      incr joined
    }
  }
  return $joined
}

# Give the nominal slow arrival at every input pin on a core_clk net, frozen cells only
proc clock_pin_arrivals {block} {
  set arrivals [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || [is_added [$iterm getInst]]} {
        continue
      }
      set name "[escaped_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
      set arrival [get_property [get_pins $name] arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        dict set arrivals $name [expr {$arrival / 1.05}]
      }
    }
  }
  return $arrivals
}

# Print how far the frozen clock pins moved, and the stages behind the latest ones
# Register, SRAM and partition clock pins count as sinks. Each latest sink's path is walked back to the root,
# with each stage's shift and its net's change of load.
proc report_clock_shifts {block before loads label} {
  set after [clock_pin_arrivals $block]
  set sinks {}
  dict for {name arrival} $after {
    if {![dict exists $before $name] || ![regexp {/(CLK|clk0|clk1|core_clk)$} $name]} {
      continue
    }
    set inst [$block findInst [lindex [split $name /] 0]]
    if {$inst ne "NULL" && [$inst findITerm GCLK] ne "NULL"} {
      continue
    }
    lappend sinks [list [expr {$arrival - [dict get $before $name]}] $name [dict get $before $name] $arrival]
  }
  set shifts [lsort -real -index 0 $sinks]
  lassign [lindex $shifts end] most name
  lassign [lindex $shifts 0] least
  puts [format "eco: clock: %s, %d frozen sinks moved %+.3f to %+.3f ns, most at %s" $label [llength $sinks] \
    $least $most [plain_name $name]]
  foreach entry [lrange [lsort -real -decreasing -index 3 $sinks] 0 2] {
    lassign $entry shift name frozen arrival
    puts [format "eco: clock: %s, late sink %s at %.3f ns, %.3f frozen, %+.3f ns" $label [plain_name $name] $arrival \
      $frozen $shift]
    foreach net_name [clock_path_nets $name] {
      set load_change ""
      if {[dict exists $loads $net_name]} {
        set load_change [format ", load %+.1f fF" [expr {1000 * ([get_property [get_nets $net_name] capacitance] \
          - [dict get $loads $net_name])}]]
      }
      puts "eco: clock: $label,   $net_name$load_change"
    }
  }
}

# Give the clock nets from the root down to a pin, through buffers, inverters and clock gates
proc clock_path_nets {pin_name} {
  set nets {}
  set pin [get_pins $pin_name]
  while {$pin ne ""} {
    set net [get_nets -of_objects $pin]
    lappend nets [get_full_name $net]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    set pin [get_pins -quiet [list $cell/A $cell/CLK]]
    set pin [lindex $pin 0]
  }
  return $nets
}

# Reserve most of met3 and met4 in the north-west region for the clock wires
# New data wires beside the frozen clock trunks there slowed the taps by up to 0.15 ns through coupling, so the
# changed nets cross the region mostly on met1, met2 and met5.
proc reserve_clock_layers {block} {
  lassign [lmap value [eco_region $block] { um $value }] x0 y0 x1 y1
  foreach layer {met3 met4} {
    set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 0.7
  }
}
