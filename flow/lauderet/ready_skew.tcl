# Later clock for the flip-flops that cand_tready steers, on the routed layout
# cand_tready reaches the steered flip-flops of candidate_output through the port buffer, two inverters and the
# late select, within the 3.0 ns that the outside leaves of 8.0 ns, and the port's budget counts from the block's
# mean clock arrival. The tree clocks those flip-flops a few tenths of a nanosecond before that mean. Each leaf net
# that clocks some of them gets a clock buffer (READY_SKEW_CELL) ahead of their clock pins alone, which clocks them
# later by about the buffer's delay. A flip-flop takes the later clock only where the paths that it launches keep
# at least READY_SKEW_SETUP ns of setup slack and the paths that it captures at least READY_SKEW_HOLD ns of hold
# slack, in this session's timing of the routed wires. Only the new buffers move, and only the wires at their pins
# are routed again. Each steered flip-flop's slacks before and after are printed.

set block [ord::get_db_block]
set setup_keep $::env(READY_SKEW_SETUP)
set hold_keep $::env(READY_SKEW_HOLD)

# Time the routed wires
extract_parasitics -ext_model_file $::env(ROUTED_REPAIR_RULES)

# Collect the steered flip-flops with their slacks
set steered {}
foreach pin [get_pins -quiet [get_fanout -from [get_ports cand_tready] -endpoints_only]] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst eq "NULL" || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set output_pin [$inst findITerm Q]
  if {$clock_pin eq "NULL" || $output_pin eq "NULL" || [get_property $pin direction] ne "input"} {
    continue
  }
  set name [$inst getName]
  set launched [get_property [get_pins $name/Q] slack_max]
  set captured [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if {$launched eq "" || $captured eq "" || $setup eq ""} {
    error "skew: $name has no timed path through it"
  }
  lappend steered [list $inst $launched $captured $setup]
}
if {![llength $steered]} {
  error "skew: cand_tready steers no flip-flop"
}

# Group the flip-flops that keep the margins by the leaf net that clocks them
set groups [dict create]
set kept 0
foreach entry $steered {
  lassign $entry inst launched captured setup
  if {$launched < $setup_keep || $captured < $hold_keep} {
    puts [format "skew: %s keeps its clock: launched setup %.3f ns, captured hold %.3f ns" [$inst getName] \
      $launched $captured]
    continue
  }
  puts [format "skew: %s before: setup %.3f ns, launched setup %.3f ns, captured hold %.3f ns" [$inst getName] \
    $setup $launched $captured]
  dict lappend groups [[$inst findITerm CLK] getNet] $inst
  incr kept
}
puts [format "skew: cand_tready steers %d flip-flops, %d of them on %d leaf nets take a later clock" \
  [llength $steered] $kept [dict size $groups]]

# Buffer each group's clock pins beside the group
set dbu [$block getDbUnitsPerMicron]
set buffers {}
set changed {}
dict for {net insts} $groups {
  set x 0
  set y 0
  set pins {}
  foreach inst $insts {
    lassign [$inst getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
    lappend pins [get_pins [$inst getName]/CLK]
  }
  set location [list [expr {double($x) / [llength $insts] / $dbu}] [expr {double($y) / [llength $insts] / $dbu}]]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__$::env(READY_SKEW_CELL) -load_pins $pins -location $location \
    -buffer_name ready_skew -net_name ready_skew_clock]
  set buffer [$block findInst [get_full_name $buffer]]
  set new_net [[$buffer findITerm X] getNet]
  $new_net setSigType CLOCK
  lappend buffers $buffer
  lappend changed $net $new_net
  puts [format "skew: %s clocks %d steered flip-flops of %s" [$buffer getName] [llength $insts] [$net getName]]
}

if {[llength $buffers]} {
  # Legalize the new buffers alone
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # Route the wires at the buffers again
  global_route -start_incremental
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 10
  extract_parasitics -ext_model_file $::env(ROUTED_REPAIR_RULES)
}

# Report the steered flip-flops' slacks after the change
set worst_setup ""
set worst_launched ""
set worst_hold ""
foreach entry $steered {
  set name [[lindex $entry 0] getName]
  set setup [get_property [get_pins $name/D] slack_max]
  set launched [get_property [get_pins $name/Q] slack_max]
  set hold [get_property [get_pins $name/D] slack_min]
  foreach {variable value} [list worst_setup $setup worst_launched $launched worst_hold $hold] {
    if {[set $variable] eq "" || $value < [set $variable]} {
      set $variable $value
    }
  }
}
foreach entry $steered {
  set name [[lindex $entry 0] getName]
  puts [format "skew: %s after: setup %.3f ns, launched setup %.3f ns, captured hold %.3f ns, clock pin slew %.3f ns" \
    $name [get_property [get_pins $name/D] slack_max] [get_property [get_pins $name/Q] slack_max] \
    [get_property [get_pins $name/D] slack_min] [get_property [get_pins $name/CLK] slew_max]]
}
puts [format "skew: steered flip-flops after the change: setup %.3f ns at their inputs, %.3f ns on the paths they launch, hold %.3f ns" \
  $worst_setup $worst_launched $worst_hold]
