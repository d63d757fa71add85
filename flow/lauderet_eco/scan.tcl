# ECO scan stitching

source [file join [file dirname [info script]] eco_lookup.tcl]

load_design $::env(ECO_INPUT_ODB)
set block [ord::get_db_block]

# Read the frozen chains
set source [open $::env(ECO_START_CHAINS)]
set lines [split [string trim [read $source]] \n]
close $source
set chains [dict create]
foreach line $lines {
  if {![regexp {^(\d+) (\S+)$} $line -> chain name]} {
    error "eco: scan: a line of $::env(ECO_START_CHAINS) is not understood: $line"
  }
  dict lappend chains $chain $name
}

# Gather the added flip-flops around their middle
set flops {}
set sum_x 0.0
set sum_y 0.0
foreach inst [added_cells $block] {
  if {![is_scan_flop $inst]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend flops [list $inst $x $y]
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set middle_x [expr {$sum_x / [llength $flops]}]
set middle_y [expr {$sum_y / [llength $flops]}]

# Pick the core_clk chain with a flip-flop nearest the added ones
set best ""
dict for {chain names} $chains {
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      if {[string match u_partition*/* $name]} {
        continue
      }
      error "eco: scan: the chain report names $name, which the database lacks"
    }
    if {[clock_port [pin_net $inst CLK]] ne "core_clk"} {
      break
    }
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    set distance [expr {abs($x - $middle_x) + abs($y - $middle_y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $chain $distance]
    }
  }
}
set chain [lindex $best 0]
set last [$block findInst [lindex [dict get $chains $chain] end]]
set last_net [pin_net $last Q]

# Find where the chain's output path starts
set stop [$block findBTerm "scan_out\[$chain\]"]
set net [$stop getNet]
while {$net ne $last_net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![is_repeater $driver]} {
    error "eco: scan: the path from [plain_name [$last getName]] to scan_out\[$chain\] is not made of buffers"
  }
  set stop [$driver findITerm A]
  set net [$stop getNet]
}

# Order the added flip-flops in bands four rows high
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set sorted [lsort -integer -index 2 $flops]
set order {}
set start 0
set forward 1
while {$start < [llength $sorted]} {
  set end $start
  while {$end < [llength $sorted] && [lindex $sorted $end 2] - [lindex $sorted $start 2] < $band} {
    incr end
  }
  lappend order {*}[lsort -integer -index 1 [expr {$forward ? "-increasing" : "-decreasing"}] [lrange $sorted $start [expr {$end - 1}]]]
  set forward [expr {!$forward}]
  set start $end
}
lassign [[$last findITerm Q] getAvgXY] found last_x last_y
lassign [lindex $order 0] first first_x first_y
lassign [lindex $order end] final final_x final_y
if {abs($final_x - $last_x) + abs($final_y - $last_y) < abs($first_x - $last_x) + abs($first_y - $last_y)} {
  set order [lreverse $order]
}

# Link the added flip-flops into the chain
reroute_net $last_net
set previous $last_net
set length 0
set link_x $last_x
set link_y $last_y
foreach entry $order {
  lassign $entry inst x y
  set scan_input [$inst findITerm SCD]
  $scan_input disconnect
  $scan_input connect $previous
  set previous [pin_net $inst Q]
  set length [expr {$length + abs($x - $link_x) + abs($y - $link_y)}]
  set link_x $x
  set link_y $y
}
$stop disconnect
$stop connect $previous
puts [format "eco: scan: %d flip-flops added to chain %d after %s, %.0f um of links" [llength $order] $chain \
  [plain_name [$last getName]] [um $length]]

# Write the chain report with the longer chain
set target [open $::env(ECO_CHAINS) w]
foreach line $lines {
  puts $target $line
  if {$line eq "$chain [$last getName]"} {
    foreach entry $order {
      puts $target "$chain [[lindex $entry 0] getName]"
    }
  }
}
close $target
puts "eco: scan: wrote $::env(ECO_CHAINS)"

load_parasitics $::env(ECO_DIR)
step_summary $block scan
write_db $::env(ECO_OUTPUT_ODB)
