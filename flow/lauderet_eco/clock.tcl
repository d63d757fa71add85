# ECO clock taps

source [file join [file dirname [info script]] eco_lookup.tcl]

load_design $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_lib [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *match_partition*] 0]
set earliest [[odb::dbDoubleProperty_find $block eco_clock_earliest] getValue]
set latest [[odb::dbDoubleProperty_find $block eco_clock_latest] getValue]
puts [format "eco: clock: frozen range %.3f to %.3f ns at the slow corner, from the frozen database" $earliest $latest]

# Hang each gate on the input net of the leaf buffer that placement put it beside
set gates {}
set taps [dict create]
foreach inst [added_cells $block] {
  if {[$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  lappend gates $inst
  set leaf [$block findInst [[odb::dbStringProperty_find $inst eco_leaf] getValue]]
  set tap [pin_net $leaf A]
  [$inst findITerm CLK] connect $tap
  dict lappend taps $tap $inst
}
dict for {tap members} $taps {
  puts "eco: clock: [llength $members] gates on [plain_name [$tap getName]]"
}

# Route the taps and gated clocks, and move a late gate to an earlier tap
# The gates' pins are joined again inside the session, so that the router adds only branches to the frozen taps.
# A gate whose registers arrive within 10 ps of the frozen range's end on these trial wires is late. It moves once,
# to the nearest leaf within 150 um on a tap at least 30 ps earlier, because a long branch slows the whole tap.
# A wider margin moved eight gates onto the two earlier taps, which then became the latest.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
reserve_clock_layers $block
# Keep data wires away from the taps and the nets that feed them
# New data wires beside these nets added up to 30 fF to a tap's feeding net and slowed its taps by 90 ps. Double
# spacing keeps them off; the nets are routed again under the rule. The short gated clocks keep the default rule,
# under which the router takes them straighter.
create_ndr -name eco_clock_spacing -spacing *2
set spaced [dict create]
dict for {tap members} $taps {
  dict set spaced $tap 1
  foreach iterm [$tap getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set spaced [pin_net [$iterm getInst] A] 1
    }
  }
}
foreach net [dict keys $spaced] {
  assign_ndr -ndr eco_clock_spacing -net [$net getName]
}
puts "eco: clock: [dict size $spaced] clock nets kept at double spacing"
set lengths [wire_lengths $block]
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before $inst 1
}
set leaves [region_leaves $block [eco_region $block]]
set moves [dict create]
for {set round 1} {$round <= 2} {incr round} {
  global_route -start_incremental
  foreach gate $gates {
    set clock_pin [$gate findITerm CLK]
    set tap [$clock_pin getNet]
    $clock_pin disconnect
    if {[dict exists $moves $gate]} {
      set tap [dict get $moves $gate]
    }
    $clock_pin connect $tap
    if {$round == 1} {
      reroute_net [pin_net $gate GCLK]
    }
  }
  if {$round == 1} {
    foreach net [dict keys $spaced] {
      reroute_net $net
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(ECO_DIR)/clock_drc.rpt -verbose 1
  load_parasitics $::env(ECO_DIR)
  set tap_arrival [dict create]
  foreach leaf $leaves {
    set name [escaped_name [[lindex $leaf 0] getName]]
    dict set tap_arrival [pin_net [lindex $leaf 0] A] [expr {[get_property [get_pins $name/A] arrival_max_rise] / 1.05}]
  }
  set moves [dict create]
  if {$round == 2} {
    break
  }
  foreach gate $gates {
    set arrivals [net_sinks [pin_net $gate GCLK]]
    set current [pin_net $gate CLK]
    if {[lindex $arrivals end] <= $latest - 0.01} {
      continue
    }
    lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_inst x y
      set tap [pin_net $leaf_inst A]
      set arrival [dict get $tap_arrival $tap]
      set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
      if {$tap ne $current && $distance < 150 * $dbu && $arrival < [dict get $tap_arrival $current] - 0.03
          && ($best eq "" || $distance < [lindex $best 1])} {
        set best [list $leaf_inst $distance]
      }
    }
    if {$best ne ""} {
      set tap [pin_net [lindex $best 0] A]
      dict set moves $gate $tap
      puts [format "eco: clock: %s late at %.3f ns, moved to %s beside %s" [plain_name [$gate getName]] \
        [lindex $arrivals end] [plain_name [$tap getName]] [plain_name [[lindex $best 0] getName]]]
    }
  }
  if {[dict size $moves] == 0} {
    break
  }
}

# Count the changed wires
# The router takes up the unrouted data nets too. Their wires stay for the measurement, because they couple onto
# the taps, and are dropped before repair changes those nets.
set gated [lmap gate $gates { pin_net $gate GCLK }]
set ::rerouted 0
set trial 0
foreach net [changed_wires $block $lengths] {
  if {![dict exists $lengths $net] && $net ni $gated} {
    incr trial
  } else {
    incr ::rerouted
  }
}
puts "eco: clock: $::rerouted routed nets changed, $trial data nets routed for the measurement"

# Print each gate's tap and arrivals
foreach gate $gates {
  set name [escaped_name [$gate getName]]
  set arrivals {}
  foreach load [[pin_net $gate GCLK] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK"} {
      lappend arrivals [expr {[get_property [get_pins [escaped_name [[$load getInst] getName]]/CLK] arrival_max_rise] / 1.05}]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts [format "eco: clock: %s on %s at %.3f ns, tap %.1f fF, gated clock %.1f fF, registers %.3f to %.3f ns" \
    [plain_name [$gate getName]] [plain_name [[pin_net $gate CLK] getName]] \
    [expr {[get_property [get_pins $name/CLK] arrival_max_rise] / 1.05}] \
    [expr {1000 * [get_property [get_nets -of_objects [get_pins $name/CLK]] capacitance]}] \
    [expr {1000 * [get_property [get_nets -of_objects [get_pins $name/GCLK]] capacitance]}] \
    [lindex $arrivals 0] [lindex $arrivals end]]
}

# Drop the trial wires and the router's antenna cells, and report sinks outside the frozen range
# The router cures antennas on the trial wires with diodes and loads, which the route step makes anew on the final
# wires, so they go with the trial wires; a net that held one is routed again there. The route step makes the
# binding check on the final wires.
set trial_cells 0
foreach inst [$block getInsts] {
  if {[dict exists $cells_before $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      reroute_net [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  incr trial_cells
}
foreach net [changed_wires $block $lengths] {
  if {![dict exists $lengths $net] && $net ni $gated} {
    reroute_net $net
  }
}
puts "eco: clock: $trial_cells antenna cells of the trial routing removed"
set outside [clock_range_misses $block clock]
set with_added [core_clock_sinks $partition_lib]
print_core_clock $with_added "with the added registers, slow corner"
if {$outside > 0} {
  puts "eco: clock: warning, $outside sinks on the taps fall outside the frozen range on the trial routing"
}

step_summary $block clock
write_db $::env(ECO_OUTPUT_ODB)
