# Top clock tree completion

source [file join [file dirname [info script]] clock_lookup.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set partition_lib [lindex [lsearch -all -inline $::env(SLOW_LIB_FILES) *match_partition*] 0]
estimate_parasitics -placement

# Collect the leaf buffers of the core clock tree
# A leaf buffer drives register clock pins, and the clock reaches its input through buffers alone, never
# through a clock gate.
set leaves {}
foreach inst [$block getInsts] {
  set output [$inst findITerm X]
  set input [$inst findITerm A]
  if {$output eq "NULL" || $input eq "NULL" || [$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
    continue
  }
  set drives_register 0
  foreach load [[$output getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "CLK" && [$load getInst] ne $inst && [[$load getInst] findITerm GCLK] eq "NULL"} {
      set drives_register 1
      break
    }
  }
  if {!$drives_register || [clock_port [$input getNet] 0] ne "core_clk"} {
    continue
  }
  lassign [$output getAvgXY] found x y
  lappend leaves [list $inst $x $y]
}
puts "cts: [llength $leaves] leaf buffers on the ungated core clock tree"

# Give each SRAM clock pin a buffer of its own beside the nearest leaf
# The buffer shares the leaf's input, so the pin is clocked with the registers around it, and it adds only a
# short wire to the leaf's input. The strongest clock buffer drives the wire on to the pin, within the slew limit.
set sram_buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set hung 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_32x256_8"} {
    continue
  }
  foreach pin {clk0 clk1} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf $leaves {
      lassign $leaf leaf_inst x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list $leaf_inst $distance $x $y]
      }
    }
    lassign $best leaf distance leaf_x leaf_y
    regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin" _ name
    set buffer [odb::dbInst_create $block $sram_buffer "${name}_clock_buffer"]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $iterm connect $net
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    incr hung
  }
}
global_connect
puts "cts: $hung SRAM clock pins hung on the register tree"

# Legalize the new buffers and time the tree
detailed_placement
estimate_parasitics -placement
forget_clock_ports
set figures [core_clock_sinks $partition_lib]
print_core_clock $figures "tree alone, slow corner"

# Delay the clock pin of a partition whose registers come early
# The tree builder reaches each partition pin early by the partition's own insertion, to within about 0.2 ns.
# A partition whose registers lead the top's mean by over 0.07 ns gets one clock buffer in front of its pin.
set top_mean [dict get $figures flop_mean]
foreach entry [dict get $figures partitions] {
  lassign $entry name pin inner_min inner_max
  if {$top_mean - ($inner_min + $inner_max) / 2 < 0.07} {
    continue
  }
  set clock_pin [[$block findInst $name] findITerm core_clk]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  insert_buffer -load_pins [get_pins $name/core_clk] -buffer_cell sky130_fd_sc_hd__clkbuf_2 \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - 8.0}]] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed
  puts [format "cts: %s registers led the top's by %.3f ns, a clock buffer added at its pin" \
    $name [expr {$top_mean - ($inner_min + $inner_max) / 2}]]
}
detailed_placement
estimate_parasitics -placement
set figures [core_clock_sinks $partition_lib]

# Add the delay trunk at the root
# Clock delay buffers go between the core_clk pin and the tree until the middle of the spread through both levels
# reaches the target. They are common to every internal path, so their derate falls away in the timing of those
# paths, and only the port paths see the delay.
set target $::env(CLOCK_INSERTION_TARGET)
set port [$block findBTerm core_clk]
set port_box [$port getBBox]
set core [$block getCoreArea]
set trunk_x [expr {double([$port_box xMin]) / $dbu}]
set trunk_y [expr {double([$core yMin]) / $dbu + 10.0}]
set trunk {}
set trunk_cells {}
for {set step 0} {$step < 16} {incr step} {
  set middle [expr {([dict get $figures all_min] + [dict get $figures all_max]) / 2}]
  set missing [expr {$target - $middle}]
  if {$missing < 0.1} {
    break
  }
  if {$missing > 0.9} {
    set cell clkdlybuf4s50_2
  } elseif {$missing > 0.5} {
    set cell clkdlybuf4s25_2
  } elseif {$missing > 0.25} {
    set cell clkdlybuf4s18_2
  } else {
    set cell clkbuf_2
  }
  set root_net [get_nets -of_objects [get_ports core_clk]]
  set buffer [insert_buffer -net $root_net -buffer_cell sky130_fd_sc_hd__$cell \
    -location [list [expr {$trunk_x + 6.0 * ($step % 4)}] [expr {$trunk_y + 5.44 * ($step / 4)}]] \
    -buffer_name clock_trunk_$step -net_name clock_trunk_net_$step]
  lappend trunk $buffer
  lappend trunk_cells $cell
  estimate_parasitics -placement
  set figures [core_clock_sinks $partition_lib]
}

# Keep the trunk out of repair
foreach buffer $trunk {
  set_dont_touch $buffer
}
detailed_placement
estimate_parasitics -placement
set figures [core_clock_sinks $partition_lib]
puts "cts: delay trunk of [llength $trunk] cells, from the pin: [lreverse $trunk_cells]"
print_core_clock $figures "with the trunk, slow corner"

# Repair timing on the finished tree
source [file join $::env(PROJECT_ROOT) flow common post_cts.tcl]

# Time the tree again after repair
estimate_parasitics -placement
print_core_clock [core_clock_sinks $partition_lib] "after repair, slow corner"
