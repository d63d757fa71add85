# Scan chain stitching by location

source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] spares.tcl]

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Count the chains by their input ports
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  error "scan: the design has no scan_in ports"
}

# Gather the scan flip-flops with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set count [llength $flops]
puts "scan: $count scan flip-flops in $chains chains"

# Order flops in bands from one end, reversing the direction in every other band
proc serpentine {flops band upward} {
  set ordered {}
  set sorted [lsort -integer -index 2 -increasing $flops]
  if {!$upward} {
    set sorted [lreverse $sorted]
  }
  set start 0
  set forward 1
  while {$start < [llength $sorted]} {
    set first_y [lindex $sorted $start 2]
    set end $start
    while {$end < [llength $sorted] && abs([lindex $sorted $end 2] - $first_y) < $band} {
      incr end
    }
    set row [lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] [lrange $sorted $start [expr {$end - 1}]]]
    lappend ordered {*}$row
    set forward [expr {!$forward}]
    set start $end
  }
  return $ordered
}

# Split the flops into one stripe a chain from west to east
# Each chain runs north through the west half of its stripe and back south through the east half, so both of its
# ends lie near the south edge, where the scan pins are. Bands four rows high keep each link short.
set by_x [lsort -integer -index 1 $flops]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height}]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $by_x $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
    [serpentine [lrange $stripe $half end] $band 0]]

  # Buffer the input port
  # The flow buffered the ports before the chains had loads, so this port has none yet. The buffer goes to the
  # port's place at the core edge, and legalization moves it into a row.
  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_box [$port getBBox]
  set core [$block getCoreArea]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm X] connect $previous
  set port_x [expr {min(max([$port_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set port_y [expr {[$port_box yMin] < [$core yMin] ? [$core yMin] : [$core yMax] - [[$buffer getMaster] getHeight]}]
  $buffer setLocation $port_x $port_y
  $buffer setPlacementStatus PLACED

  # Link the chain from its input buffer to its output port
  set length 0
  set last_x {}
  foreach entry $order {
    lassign $entry inst x y
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$output getNet]
    if {$last_x ne ""} {
      set length [expr {$length + abs($x - $last_x) + abs($y - $last_y)}]
    }
    set last_x $x
    set last_y $y
    puts $report "$chain [$inst getName]"
  }

  # Drive the output port from the last flop
  # The netlist ties the output low. A port buffer, where the flow has put one, keeps its place and takes the
  # last flop instead of the tie cell; otherwise a buffer is added beside the flop.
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
  } else {
    if {$driver ne ""} {
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_2] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $port_net
    $buffer setLocation $last_x $last_y
    $buffer setPlacementStatus PLACED
  }

  puts [format "scan: chain %d holds %d flip-flops, %.0f um between neighbours" $chain [llength $order] [expr {double($length) / $dbu}]]
}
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
