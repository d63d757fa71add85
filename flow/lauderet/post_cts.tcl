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

# Give each SRAM clock pin two buffers of its own
# A near buffer just outside the SRAM edge keeps the edge at the pin sharp, and a far buffer on a nearby tree net
# drives the wire to it, up to 1 mm round the SRAM. The candidates for that net are the inputs of the four
# nearest leaves and the nets up to three buffers above them. The one taken brings the pin closest to its aim while
# delaying the net's other loads least: the nearest leaf alone put a pin up to 0.6 ns late behind a small
# driver, and a shared net slowed the registers behind it. The pins aim SRAM_CLOCK_LEAD ahead of the registers'
# mean, because the routed layout trims each one later by the size of its far buffer.
set far_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set near_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_8]
proc tap_load_arrival {net {skip ""}} {
  set latest 0.0
  foreach load [$net getITerms] {
    if {[$load isOutputSignal] || $load eq $skip} {
      continue
    }
    set name "[string map {[ \\[ ] \\]} [[$load getInst] getName]]/[[$load getMTerm] getName]"
    set arrival [get_property [get_pins $name] arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  expr {$latest / 1.05}
}
estimate_parasitics -placement
set target [expr {[dict get [core_clock_sinks $partition_lib] flop_mean] - $::env(SRAM_CLOCK_LEAD)}]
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
    set nearest {}
    foreach leaf $leaves {
      lassign $leaf leaf_inst x y
      lappend nearest [list $leaf_inst [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $x $y]
    }
    set candidates {}
    foreach entry [lrange [lsort -integer -index 1 $nearest] 0 3] {
      lassign $entry leaf distance leaf_x leaf_y
      set leaf_net [[$leaf findITerm A] getNet]
      lappend candidates [list $leaf_net $leaf_x $leaf_y [$leaf getName]]
      set upward $leaf_net
      for {set level 0} {$level < 3} {incr level} {
        set driver ""
        foreach leaf_pin [$upward getITerms] {
          if {[$leaf_pin isOutputSignal]} {
            set driver [$leaf_pin getInst]
          }
        }
        if {$driver eq "" || [$driver findITerm X] eq "NULL" || [$driver findITerm A] eq "NULL"} {
          break
        }
        set upward [[$driver findITerm A] getNet]
        lassign [[$driver findITerm X] getAvgXY] found driver_x driver_y
        lappend candidates [list $upward $driver_x $driver_y [$driver getName]]
      }
    }

    # Put the near buffer just outside the SRAM edge at the pin
    set sram_box [$inst getBBox]
    set near_x [expr {min(max($pin_x, [$sram_box xMin]), [$sram_box xMax] - [$near_master getWidth])}]
    if {$pin_y >= [$sram_box yMax] - 2 * $dbu} {
      set near_y [expr {[$sram_box yMax] + $dbu}]
    } else {
      set near_y [expr {[$sram_box yMin] - [$near_master getHeight] - $dbu}]
    }
    regsub -all {[^A-Za-z0-9]+} "[$inst getName]_$pin" _ name
    set near [odb::dbInst_create $block $near_master "${name}_clock_near"]
    set net [odb::dbNet_create $block "${name}_clock"]
    $net setSigType CLOCK
    [$near findITerm X] connect $net
    $iterm connect $net
    $near setLocation $near_x $near_y
    $near setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block $far_master "${name}_clock_buffer"]
    set feed [odb::dbNet_create $block "${name}_clock_feed"]
    $feed setSigType CLOCK
    [$buffer findITerm X] connect $feed
    [$near findITerm A] connect $feed

    # Try each candidate net
    set best ""
    foreach candidate $candidates {
      lassign $candidate tap tap_x tap_y tap_name
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
        estimate_parasitics -placement
      }
      set before [tap_load_arrival $tap]
      $input connect $tap
      $buffer setLocation $tap_x $tap_y
      $buffer setPlacementStatus PLACED
      estimate_parasitics -placement
      set arrival [expr {[get_property [get_pins [$inst getName]/$pin] arrival_max_rise] / 1.05}]
      set miss [expr {abs($arrival - $target) + max(0.0, [tap_load_arrival $tap $input] - $before)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $tap $tap_x $tap_y $tap_name $arrival]
      }
    }
    lassign $best miss tap tap_x tap_y tap_name arrival
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $tap
    $buffer setLocation $tap_x $tap_y
    puts [format "cts: %s/%s on the input of %s, %.3f ns against the aim of %.3f ns" \
      [$inst getName] $pin $tap_name $arrival $target]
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
# The tree builder reaches each partition pin early by the partition's own insertion, to within about 0.2 ns. A
# partition whose registers lead the top's mean by over 0.03 ns gets one clock buffer in front of its pin, of the
# size that gives the registers the narrowest spread through both levels, or none where none is narrower. The
# SRAM pins are left out of the spread, because they are aimed early on purpose and trimmed once routed.
proc register_spread {figures} {
  set low [dict get $figures flop_min]
  set high [dict get $figures flop_max]
  foreach entry [dict get $figures partitions] {
    set low [expr {min($low, [lindex $entry 2])}]
    set high [expr {max($high, [lindex $entry 3])}]
  }
  expr {$high - $low}
}
foreach entry [dict get $figures partitions] {
  lassign $entry name pin inner_min inner_max
  set lead [expr {[dict get $figures flop_mean] - ($inner_min + $inner_max) / 2}]
  if {$lead < 0.03} {
    continue
  }
  set best [list [register_spread [core_clock_sinks $partition_lib]] none]
  set clock_pin [[$block findInst $name] findITerm core_clk]
  set tree_net [$clock_pin getNet]
  lassign [$clock_pin getAvgXY] found pin_x pin_y
  set delay [insert_buffer -load_pins [get_pins $name/core_clk] -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
    -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu - 8.0}]] \
    -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed]
  set delay [$block findInst [get_full_name $delay]]
  foreach size {16 8 4 2 1} {
    $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_$size]
    estimate_parasitics -placement
    set spread [register_spread [core_clock_sinks $partition_lib]]
    if {$spread < [lindex $best 0]} {
      set best [list $spread $size]
    }
  }
  if {[lindex $best 1] eq "none"} {
    set delayed_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect $tree_net
    odb::dbInst_destroy $delay
    odb::dbNet_destroy $delayed_net
    estimate_parasitics -placement
    puts [format "cts: %s registers led the top's by %.3f ns, and no buffer at its pin narrows the spread" $name $lead]
    continue
  }
  $delay swapMaster [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_[lindex $best 1]]
  estimate_parasitics -placement
  puts [format "cts: %s registers led the top's by %.3f ns, clkbuf_%d added at its pin, registers' spread %.3f ns" \
    $name $lead [lindex $best 1] [lindex $best 0]]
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
