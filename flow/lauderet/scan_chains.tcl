# Top scan chains

source [file join $::env(PROJECT_ROOT) flow common scan.tcl]
source [file join [file dirname [info script]] macro_lookup.tcl]
source [file join $::env(PROJECT_ROOT) flow common spares.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_chains 8
set apb_chain 8

# Name the clock port behind a clock net
# The trace runs back through clock gates, buffers and inverters to the port.
proc clock_source {net} {
  if {[dict exists $::clock_sources $net]} {
    return [dict get $::clock_sources $net]
  }
  set source ""
  foreach bterm [$net getBTerms] {
    set source [$bterm getName]
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set source [clock_source [$input getNet]]
          break
        }
      }
    }
  }
  dict set ::clock_sources $net $source
  return $source
}
set ::clock_sources [dict create]

# Order flops in bands four rows high, reversing the direction in every other band
proc serpentine {flops band upward} {
  set sorted [lsort -integer -index 2 -increasing $flops]
  if {!$upward} {
    set sorted [lreverse $sorted]
  }
  set ordered {}
  set start 0
  set forward 1
  while {$start < [llength $sorted]} {
    set first_y [lindex $sorted $start 2]
    set end $start
    while {$end < [llength $sorted] && abs([lindex $sorted $end 2] - $first_y) < $band} {
      incr end
    }
    set direction [expr {$forward ? "-increasing" : "-decreasing"}]
    lappend ordered {*}[lsort -integer -index 1 $direction [lrange $sorted $start [expr {$end - 1}]]]
    set forward [expr {!$forward}]
    set start $end
  }
  return $ordered
}

# Go up through the west half of a group of flops and back down through the east half
proc up_and_down {flops band} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  concat [serpentine [lrange $by_x 0 [expr {$half - 1}]] $band 1] [serpentine [lrange $by_x $half end] $band 0]
}

# Move a synchronizer's first stage off the end of a chain
# Its output would reach a port, which the crossing check takes as a second load on the synchronizer.
proc keep_first_stage_inside {order} {
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *first_stage* [[lindex $order $last 0] getName]]} {
    incr last -1
  }
  if {$last == [llength $order] - 1} {
    return $order
  }
  set moved [lindex $order $last]
  concat [lreplace $order $last $last] [list $moved]
}

# Sort the scan flip-flops by clock domain, the spares apart
set core_flops {}
set apb_flops {}
set core_spares {}
set apb_spares {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set source [clock_source [[$inst findITerm CLK] getNet]]
  set spare [string match spare_* [$inst getName]]
  switch $source {
    core_clk { if {$spare} { lappend core_spares $entry } else { lappend core_flops $entry } }
    apb_clk { if {$spare} { lappend apb_spares $entry } else { lappend apb_flops $entry } }
    default { error "scan: [$inst getName] is clocked from '$source', not from a clock port" }
  }
}
puts "scan: [llength $core_flops] core_clk and [llength $apb_flops] apb_clk scan flip-flops, and\
[llength $core_spares] and [llength $apb_spares] spare ones"

# Order spare flops from a point, each time to the nearest one left
# The spares join the end of their chain, so that the chain order of the design's own flops does not change with
# the islands. Threaded through the chains by place, the islands in the edge strips and SRAM gaps lengthened the
# links by a fifth and the global route overflowed.
proc nearest_first {spares x y} {
  set order {}
  while {[llength $spares] > 0} {
    set best 0
    set best_distance ""
    for {set index 0} {$index < [llength $spares]} {incr index} {
      lassign [lindex $spares $index] inst spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set entry [lindex $spares $best]
    lappend order $entry
    set spares [lreplace $spares $best $best]
    lassign $entry inst x y
  }
  return $order
}

# Find the partitions and their middle height
set partitions {}
for {set index 0} {$index < 4} {incr index} {
  lappend partitions [unit_macro $block u_partition$index]
}
set partition_box [[lindex $partitions 0] getBBox]
set partition_bottom [$partition_box yMin]

# Buffer a chain's input port
# The port got its buffer before the chains had loads, so it has none yet. This one goes to the port's place at
# the core edge, and legalization moves it into a row.
proc input_buffer {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_box [$port getBBox]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2]
  set buffer [odb::dbInst_create $block $master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$port getNet]
  set net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $net
  set x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  $buffer setLocation $x [$core yMin]
  $buffer setPlacementStatus PLACED
  return $net
}

# Drive a chain's output port from its last net
# The netlist ties the output low. A port buffer keeps its place and takes the chain instead of the tie cell;
# otherwise a buffer is added beside the last flop.
proc output_port {block chain previous x y} {
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver ne "" && [[[$driver getInst] getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    set buffer_input [[$driver getInst] findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous
    return
  }
  if {$driver ne ""} {
    $driver disconnect
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Link a list of stops from an input net, and return the last net
# A stop is a flop, or a partition chain given by its instance and chain number.
proc link {block chain previous stops report} {
  foreach stop $stops {
    lassign $stop inst x y
    if {[[$inst getMaster] isBlock]} {
      set input [$inst findITerm "scan_in\[$x\]"]
      set output [$inst findITerm "scan_out\[$x\]"]
      lassign [$input getAvgXY] found x y
      set name "[$inst getName]/scan_in\[[lindex $stop 1]\]"
    } else {
      set input [$inst findITerm SCD]
      set output [$inst findITerm Q]
      set name [$inst getName]
    }
    $input disconnect
    $input connect $previous
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
    }
    set previous [$output getNet]
    if {$::link_x ne ""} {
      set ::link_length [expr {$::link_length + abs($x - $::link_x) + abs($y - $::link_y)}]
    }
    set ::link_x $x
    set ::link_y $y
    puts $report "$chain $name"
  }
  return $previous
}

# Split the core flops into eight stripes from west to east
# Chain k takes stripe k and runs through chains 2(k mod 2) and 2(k mod 2) + 1 of partition k/2, which lies
# above its stripe. It climbs the south spine to the partition's scan pins on its south edge, and after the
# partition goes up and back down through the flops above, so that the link back to the port is the shortest.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set by_x [lsort -integer -index 1 $core_flops]
set count [llength $by_x]

# Share the spare flops evenly among the chains
# Each chain takes the next equal share of the spares from west to east, so that every chain holds the same count
# within one or two flip-flops and takes its spares from its own stripe and the stripes beside it.
set spares_by_x [lsort -integer -index 1 $core_spares]
set spare_count [llength $spares_by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set stripe [lrange $by_x [expr {$chain * $count / $core_chains}] [expr {($chain + 1) * $count / $core_chains - 1}]]
  set stripe_spares [lrange $spares_by_x [expr {$chain * $spare_count / $core_chains}] \
    [expr {($chain + 1) * $spare_count / $core_chains - 1}]]
  set south {}
  set north {}
  foreach entry $stripe {
    if {[lindex $entry 2] < $partition_bottom} {
      lappend south $entry
    } else {
      lappend north $entry
    }
  }
  set partition [lindex $partitions [expr {$chain / 2}]]
  set first_inner [expr {2 * ($chain % 2)}]
  set inner [list [list $partition $first_inner] [list $partition [expr {$first_inner + 1}]]]
  set order [concat [serpentine $south $band 1] $inner [keep_first_stage_inside [up_and_down $north $band]]]
  lassign [lindex $order end] last_inst last_x last_y
  lappend order {*}[nearest_first $stripe_spares $last_x $last_y]

  set ::link_length 0
  set ::link_x ""
  set ::link_y ""
  set previous [link $block $chain [input_buffer $block $chain] $order $report]
  output_port $block $chain $previous $::link_x $::link_y
  puts [format "scan: chain %d holds %d top flip-flops, %d spare ones and partition %d chains %d and %d, %.0f um of links" \
    $chain [llength $stripe] [llength $stripe_spares] [expr {$chain / 2}] $first_inner [expr {$first_inner + 1}] \
    [expr {double($::link_length) / $dbu}]]
}

# Chain the apb_clk flops alone
set ::link_length 0
set ::link_x ""
set ::link_y ""
set order [keep_first_stage_inside [up_and_down $apb_flops $band]]
lassign [lindex $order end] last_inst last_x last_y
lappend order {*}[nearest_first $apb_spares $last_x $last_y]
set previous [link $block $apb_chain [input_buffer $block $apb_chain] $order $report]
output_port $block $apb_chain $previous $::link_x $::link_y
puts [format "scan: chain %d holds %d apb_clk flip-flops, %.0f um of links" \
  $apb_chain [llength $order] [expr {double($::link_length) / $dbu}]]
close $report

# Remove the tie cells that drive nothing now
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
    continue
  }
  set idle_nets {}
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
      set used 1
    } else {
      lappend idle_nets $net
    }
  }
  if {!$used} {
    puts "scan: removing idle tie cell [$inst getName]"
    odb::dbInst_destroy $inst
    foreach net $idle_nets {
      odb::dbNet_destroy $net
    }
  }
}
