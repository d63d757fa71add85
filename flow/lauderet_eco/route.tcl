# ECO routing of the changed nets

source [file join [file dirname [info script]] eco_lookup.tcl]

load_design $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set partition_lib [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *match_partition*] 0]
set changed [unrouted_nets $block]
set ::rerouted [llength $changed]
puts "eco: route: $::rerouted nets to route"

# Take the frozen flow's routing layers and track reserve
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
reserve_clock_layers $block

# Close the channels between partitions to the changed nets
# The middle channel is full of frozen wires and the narrow ones crowd at their mouths, so the changed nets go
# round the west end of the partition row. Each box reaches 10 um past its channel, because a routing cell only
# partly inside a box keeps its tracks.
set channel [middle_channel $block]
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach box [partition_channels $block] {
  lassign [lmap value $box { um $value }] x0 y0 x1 y1
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= $top_level} {
      set_global_routing_region_adjustment [list [expr {$x0 - 10}] [expr {$y0 - 10}] [expr {$x1 + 10}] [expr {$y1 + 10}]] \
        -layer [$layer getName] -adjustment 1.0
    }
  }
}
puts [format "eco: route: middle channel %.2f %.2f to %.2f %.2f um closed to the changed nets" {*}[lmap value $channel { um $value }]]

# Route the changed nets incrementally
global_route -start_incremental
foreach net $changed {
  reroute_net $net
}
puts "eco: route: [join_clock_taps $block] clock buffers joined to their frozen input nets"
global_route -end_incremental

# Route in detail with the frozen nets held
# The router otherwise cures antenna faults that its own check finds on frozen nets into the partitions, and
# routes them again far from the change. The frozen nets into the new clock buffers stay free for their branches.
set taps [dict create]
foreach inst [added_cells $block] {
  if {[$inst findITerm GCLK] eq "NULL" && [is_clock_cell $inst]} {
    dict set taps [pin_net $inst A] 1
  }
}
set route_held {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL" && ![dict exists $taps $net] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend route_held $net
  }
}
puts "eco: route: [llength $route_held] frozen nets held"
set drc_report $::env(ECO_DIR)/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1
foreach net $route_held {
  $net setDoNotTouch 0
}

# Repair on the extracted wires
# Placement estimates take the long nets straight across the partition row, not round its west end, so the legs round
# its west end were left to this repair. Every frozen cell and every frozen net that kept its wires is held, and the
# frozen cells stay locked while the repair legalizes its buffers. The fill goes first, since the legs run through
# rows that hold nothing else, and comes back after routing. The repair routes its own changes and extracts again.
set routed_names [lmap net $changed { $net getName }]
load_parasitics $::env(ECO_DIR)
puts [format "eco: route: before the routed repair, slow setup %.3f hold %.3f ns, fast setup %.3f hold %.3f ns" \
  {*}[lrange [corner_slacks] 1 2] {*}[lrange [corner_slacks] 4 5]]
report_checks -path_delay max -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
set open [dict create]
foreach name $routed_names {
  dict set open $name 1
}
set core [$block getCoreArea]
set removed [remove_fill $block [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]
puts "eco: route: $removed fill cells removed for the routed repair"
set held {}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before $inst [[$inst getMaster] getName]
  if {(![is_added $inst] || [is_clock_cell $inst]) && ![is_fill $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {![dict exists $open [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set lengths [wire_lengths $block]
lock_frozen $block
eco_routed_repair $::env(ECO_RC_SLOW) $::env(HOLD_SLACK_MARGIN)
unlock_frozen
foreach object $held {
  $object setDoNotTouch 0
}
set touched {}
foreach inst [$block getInsts] {
  if {![dict exists $before $inst]} {
    mark_added $inst
    lappend touched $inst
  } elseif {[dict get $before $inst] ne [[$inst getMaster] getName]} {
    lappend touched $inst
  }
}
set again [dict create]
foreach net [changed_wires $block $lengths] {
  dict set again $net 1
}
puts "eco: route: the routed repair changed [llength $touched] cells and [dict size $again] nets"
set antennas [check_antennas -report_file $::env(ECO_DIR)/route_antennas.rpt]
puts "eco: route: $antennas antenna violations after detailed routing"

# Check that no changed net crosses the middle channel
lassign $channel channel_x0 channel_y0 channel_x1 channel_y1
set crossing {}
set shape [odb::dbShape]
set changed {}
foreach name [lsort -unique [concat $routed_names [lmap net [dict keys $again] { $net getName }]]] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed $net
  }
}
foreach net $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    error "eco: route: [plain_name [$net getName]] has no wires after routing"
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape xMax] > $channel_x0 && [$shape xMin] < $channel_x1 && [$shape yMax] > $channel_y0 && [$shape yMin] < $channel_y1} {
      lappend crossing [plain_name [$net getName]]
      puts [format "eco: route: %s has %s from %.2f %.2f to %.2f %.2f um in the middle channel" [plain_name [$net getName]] \
        [[$shape getTechLayer] getName] [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
      break
    }
  }
}
foreach name [lrange $crossing 0 9] {
  foreach guide [[$block findNet [escaped_name $name]] getGuides] {
    set box [$guide getBox]
    if {[$box xMax] > $channel_x0 && [$box xMin] < $channel_x1 && [$box yMax] > $channel_y0 && [$box yMin] < $channel_y1} {
      puts [format "eco: route: %s has a guide on %s from %.2f %.2f to %.2f %.2f um" $name [[$guide getLayer] getName] \
        [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  set pins {}
  foreach iterm [[$block findNet [escaped_name $name]] getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend pins [format "%s/%s (%.0f, %.0f)" [plain_name [[$iterm getInst] getName]] [[$iterm getMTerm] getName] [um $x] [um $y]]
  }
  puts "eco: route: $name crosses the middle channel: [join $pins {, }]"
}
if {[llength $crossing] > 0} {
  error "eco: route: [llength $crossing] changed nets cross the middle channel, such as [lindex $crossing 0]"
}
puts "eco: route: no changed net crosses the middle channel"

# Fill the rows again and join the supplies
filler_placement -prefix eco_fill_ $::env(FILL_CELLS)
global_connect

# Count the router's violations
set violations 0
if {[file exists $drc_report]} {
  set source [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $source]]
  close $source
}

# Check the clock arrivals against the frozen range
load_parasitics $::env(ECO_DIR)
print_core_clock [core_clock_sinks $partition_lib] "routed, slow corner"
set outside [clock_range_misses $block route]
foreach inst [added_cells $block] {
  if {[$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  set tap [get_nets -of_objects [get_pins $name/CLK]]
  set gated [get_nets -of_objects [get_pins $name/GCLK]]
  puts [format "eco: route: gate %s, clock %.3f ns at %.0f ps, gated clock %.3f ns at %.0f ps, tap %.1f fF, gated %.1f fF" \
    [plain_name [$inst getName]] [expr {[get_property [get_pins $name/CLK] arrival_max_rise] / 1.05}] \
    [expr {1000 * [get_property [get_pins $name/CLK] slew_max_rise]}] \
    [expr {[get_property [get_pins $name/GCLK] arrival_max_rise] / 1.05}] \
    [expr {1000 * [get_property [get_pins $name/GCLK] slew_max_rise]}] \
    [expr {1000 * [get_property $tap capacitance]}] [expr {1000 * [get_property $gated capacitance]}]]
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
step_summary $block route $violations $antennas
# Record the clock range check for make eco-clock-range
# The routed database is kept either way, so that the final views, sign-off and hand-off show the best layout.
set check [open $::env(ECO_DIR)/clock_range.txt w]
if {$outside > 0} {
  puts $check "FAIL $outside registers on the taps fall outside the frozen clock range"
  puts "eco: route: FAIL $outside registers on the taps fall outside the frozen clock range"
} else {
  puts $check "PASS every register on the taps within the frozen clock range"
}
close $check
write_db $::env(ECO_OUTPUT_ODB)
