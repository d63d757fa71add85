# ECO clock taps

source [file join [file dirname [info script]] eco_lookup.tcl]

load_design $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_lib [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *match_partition*] 0]
set earliest [[odb::dbDoubleProperty_find $block eco_clock_earliest] getValue]
set latest [[odb::dbDoubleProperty_find $block eco_clock_latest] getValue]
puts [format "eco: clock: frozen range %.3f to %.3f ns at the slow corner, from the frozen database" $earliest $latest]

# Group the gates by the leaf that placement put each beside
set gates {}
set groups [dict create]
foreach inst [added_cells $block] {
  if {[$inst findITerm GCLK] eq "NULL"} {
    continue
  }
  lappend gates $inst
  set leaf [$block findInst [[odb::dbStringProperty_find $inst eco_leaf] getValue]]
  dict lappend groups [pin_net $leaf A] $inst
}

# Drive each group from a new buffer in parallel with its leaves' driver
# Gates hung on the leaves' input net itself added up to 97 fF to that net and delayed the frozen registers behind
# it by up to 0.26 ns. The new buffer's input, beside the frozen driver on the driver's own input net, adds about
# 7 fF there, and its output gives the gates about the arrival that the frozen leaves have. The input net keeps its
# wires, and the router adds the branch to the buffer.
set master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set buffers {}
set index 0
dict for {leaf_net members} $groups {
  set drivers {}
  foreach iterm [$leaf_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    }
  }
  if {[llength $drivers] != 1 || ![is_repeater [lindex $drivers 0]]} {
    error "eco: clock: [plain_name [$leaf_net getName]] has no single buffer as its driver"
  }
  set driver [lindex $drivers 0]
  set parent [pin_net $driver A]
  set name eco_clock_tap_$index
  set buffer [odb::dbInst_create $block $master $name]
  mark_added $buffer
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  foreach gate $members {
    [$gate findITerm CLK] connect $net
  }
  set box [$driver getBBox]
  remove_fill $block [list [expr {[$box xMin] - 20 * $dbu}] [expr {[$box yMin] - 20 * $dbu}] \
    [expr {[$box xMax] + 20 * $dbu}] [expr {[$box yMax] + 20 * $dbu}]]
  $buffer setOrient [$driver getOrient]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  lappend buffers [list $buffer $driver $parent $leaf_net]
  incr index
}
global_connect

# Legalize the buffers with every frozen cell locked
lock_frozen $block
detailed_placement
unlock_frozen
foreach entry $buffers {
  lassign $entry buffer driver parent leaf_net
  lassign [[$buffer findITerm A] getAvgXY] found buffer_x buffer_y
  lassign [[$driver findITerm A] getAvgXY] found driver_x driver_y
  puts [format "eco: clock: %s on %s beside %s (%.1f um), %d gates, in place of %s" [$buffer getName] \
    [plain_name [$parent getName]] [plain_name [$driver getName]] \
    [um [expr {abs($buffer_x - $driver_x) + abs($buffer_y - $driver_y)}]] \
    [llength [dict get $groups $leaf_net]] [plain_name [$leaf_net getName]]]
}
step_summary $block clock

# Record the frozen clock nets' loads, wires and arrivals
load_parasitics $::env(ECO_DIR)
set frozen_loads [dict create]
set frozen_lengths [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]]} {
    set sta_net [get_nets -quiet [escaped_name [$net getName]]]
    if {$sta_net ne "" && [$net getWire] ne "NULL"} {
      dict set frozen_loads [$net getName] [get_property $sta_net capacitance]
      dict set frozen_lengths [$net getName] [[$net getWire] getLength]
    }
  }
}
set frozen_arrivals [clock_pin_arrivals $block]

# Keep the database as it stands, without wires for the changed nets
# The route step routes every changed net once. The trial below writes nothing back, because its wires for the
# data nets would differ from the final ones, and the router moves frozen wires round them as it goes.
set trial_odb $::env(ECO_OUTPUT_ODB).trial
write_db $trial_odb

# Measure the new registers' arrivals on trial wires
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source $::env(PRE_GLOBAL_ROUTE_TCL)
reserve_clock_layers $block
set frozen_wires [wire_lengths $block]
global_route -start_incremental
join_clock_taps $block
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DIR)/clock_drc.rpt -verbose 1
set moved 0
set moved_clock 0
foreach net [changed_wires $block $frozen_wires] {
  if {[dict exists $frozen_wires $net]} {
    incr moved
    if {[$net getSigType] eq "CLOCK"} {
      incr moved_clock
    }
  }
}
puts "eco: clock: the trial moved the wires of $moved routed nets, $moved_clock of them clock nets"
foreach entry $buffers {
  lassign $entry buffer driver parent leaf_net
  puts [format "eco: clock: trial %s, wire %.1f um, %.1f um frozen" [plain_name [$parent getName]] \
    [um [[$parent getWire] getLength]] [um [dict get $frozen_wires $parent]]]
}
load_parasitics $::env(ECO_DIR)
set growth {}
dict for {name load} $frozen_loads {
  set sta_net [get_nets -quiet [escaped_name $name]]
  if {$sta_net ne ""} {
    lappend growth [list [expr {1000 * ([get_property $sta_net capacitance] - $load)}] [plain_name $name] [expr {1000 * $load}] \
      [dict get $frozen_lengths $name] [[[$block findNet $name] getWire] getLength]]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $growth] 0 9] {
  lassign $entry delta name load frozen_length length
  puts [format "eco: clock: trial load of %s %+.1f fF on %.1f fF, wire %.1f um, %.1f um frozen" $name $delta $load \
    [um $length] [um $frozen_length]]
}
foreach entry $buffers {
  lassign $entry buffer driver parent leaf_net
  set name [escaped_name [$buffer getName]]
  puts [format "eco: clock: trial %s, input %.3f ns, output net %.1f fF, input net %.1f fF" [$buffer getName] \
    [expr {[get_property [get_pins $name/A] arrival_max_rise] / 1.05}] \
    [expr {1000 * [get_property [get_nets -of_objects [get_pins $name/X]] capacitance]}] \
    [expr {1000 * [get_property [get_nets -of_objects [get_pins $name/A]] capacitance]}]]
}
foreach gate $gates {
  set name [escaped_name [$gate getName]]
  set arrivals [net_sinks [pin_net $gate GCLK]]
  puts [format "eco: clock: trial %s at %.3f ns, gated clock %.1f fF, registers %.3f to %.3f ns" \
    [plain_name [$gate getName]] [expr {[get_property [get_pins $name/CLK] arrival_max_rise] / 1.05}] \
    [expr {1000 * [get_property [get_nets -of_objects [get_pins $name/GCLK]] capacitance]}] \
    [lindex $arrivals 0] [lindex $arrivals end]]
}
print_core_clock [core_clock_sinks $partition_lib] "trial wires, slow corner"
report_clock_shifts $block $frozen_arrivals $frozen_loads "trial"
set outside [clock_range_misses $block clock]
if {$outside > 0} {
  file delete $trial_odb
  error "eco: clock: $outside registers fall outside the frozen range on the trial wires"
}
file rename -force $trial_odb $::env(ECO_OUTPUT_ODB)
puts "eco: clock: every added register within the frozen range on the trial wires, none of the trial's wires kept"
