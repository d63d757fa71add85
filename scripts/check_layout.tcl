# Layout targets check

set failures 0
proc fail {text} {
  upvar #0 failures failures
  incr failures
  puts "check-layout: FAIL $text"
}
proc pass {text} {
  puts "check-layout: ok   $text"
}

# Read the targets, the flow settings and the layout
source $::env(LAYOUT_TARGETS)
set settings {}
set config [open $::env(LAYOUT_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [expr {[info exists ::env(LAYOUT_LEFS)] ? $::env(LAYOUT_LEFS) : ""}] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "check-layout: %s, die %.2f x %.2f um, from %s" [$block getName] \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $::env(LAYOUT_DEF)]

# Compare the flow settings
dict for {name expected} [dict get $targets settings] {
  set value [expr {[dict exists $settings $name] ? [dict get $settings $name] : "(unset)"}]
  if {$value eq $expected} {
    pass "setting $name is $value"
  } else {
    fail "setting $name is $value, the target is $expected"
  }
}

# Measure the placed utilization
set cell_area 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
    continue
  }
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    incr unplaced
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
if {$utilization <= [dict get $targets max_utilization]} {
  pass [format "placed utilization %.1f%% (at most %s%%)" $utilization [dict get $targets max_utilization]]
} else {
  fail [format "placed utilization %.1f%% is over %s%%" $utilization [dict get $targets max_utilization]]
}
if {$unplaced > 0} {
  fail "$unplaced cells are not placed"
}

# Hold the starting utilization, spares included, and count the spare islands
# The start is the synthesized netlist with every flip-flop at its scan twin's size, as the floorplan sizes the
# core, plus the spare cells, which come after global placement in the same core.
if {[dict exists $targets start_utilization]} {
  source [file join [file dirname [info script]] .. flow common scan.tcl]
  set netlist [open $::env(LAYOUT_NETLIST)]
  set logic_area 0.0
  set netlist_cells 0
  while {[gets $netlist line] >= 0} {
    if {![regexp {^\s*(sky130_fd_sc_hd__\w+)\s} $line -> name]} {
      continue
    }
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      fail "netlist cell $name has no view"
      continue
    }
    set twin [scan_twin $name]
    if {$twin ne ""} {
      set master [[ord::get_db] findMaster $twin]
    }
    set logic_area [expr {$logic_area + [master_area $master]}]
    incr netlist_cells
  }
  close $netlist
  if {$netlist_cells == 0} {
    fail "no cells in $::env(LAYOUT_NETLIST)"
  }
  set spare_area 0.0
  set islands {}
  foreach inst [$block getInsts] {
    if {[regexp {^spare_([0-9]+)_} [$inst getName] -> island]} {
      set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
      if {$island ni $islands} {
        lappend islands $island
      }
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set start [expr {100.0 * ($logic_area + $spare_area) / $core_area}]
  set text [format "starting utilization %.2f%% with spares, %.2f%% without (%.0f um2 of spares)" $start \
    [expr {100.0 * $logic_area / $core_area}] [expr {$spare_area / $dbu / $dbu}]]
  if {$start <= [dict get $targets start_utilization]} {
    pass "$text, at most [dict get $targets start_utilization]%"
  } else {
    fail "$text is over [dict get $targets start_utilization]%"
  }
  if {[llength $islands] == [dict get $targets spare_islands]} {
    pass "[llength $islands] spare islands"
  } else {
    fail "[llength $islands] spare islands, the target is [dict get $targets spare_islands]"
  }
}

# Find the soft keep-outs along the core edges
foreach edge [dict get $targets keepouts] {
  set found 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set along [expr {[$box xMin] <= [$core xMin] && [$box xMax] >= [$core xMax]}]
    set touches [expr {$edge eq "north" ? [$box yMax] >= [$core yMax] : [$box yMin] <= [$core yMin]}]
    if {$along && $touches && [$blockage isSoft]} {
      set found 1
    }
  }
  if {$found} {
    pass "soft keep-out along the $edge core edge"
  } else {
    fail "no soft keep-out spans the $edge core edge"
  }
}

# Check macro names and orientations
set expected_macros [dict get $targets macros]
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  incr macro_count
  set name [$inst getName]
  if {![dict exists $expected_macros $name]} {
    fail "macro $name is not in the floorplan"
  } elseif {[$inst getOrient] ne [dict get $expected_macros $name]} {
    fail "macro $name is [$inst getOrient], the target is [dict get $expected_macros $name]"
  }
}
if {$macro_count == [dict size $expected_macros]} {
  pass "$macro_count macros, as planned"
} else {
  fail "$macro_count macros, the floorplan has [dict size $expected_macros]"
}

# Give the side that a port bit must take
proc target_side {sides name} {
  regexp {^([^\[]+)(?:\[(\d+)\])?$} $name -> base bit
  foreach {port first last side} $sides {
    if {$port ne $base} {
      continue
    }
    if {$first eq "*" || ($bit ne "" && $bit >= $first && $bit <= $last)} {
      return $side
    }
  }
  return ""
}

# Check every pin's edge and layer
set top_level [[$tech findLayer [dict get $targets top_layer]] getRoutingLevel]
set counts [dict create north 0 south 0 east 0 west 0]
set bad_sides 0
set bad_layers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne [dict get $targets supply_pin_layer]} {
          fail "supply pin $name is on $layer"
        }
        continue
      }
      set side [expr {[$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" :
        [$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : "inside"}]
      if {$side ne "inside"} {
        dict incr counts $side
      }
      set wanted [target_side [dict get $targets sides] $name]
      if {$side ne $wanted} {
        incr bad_sides
        if {$bad_sides <= 10} {
          fail "pin $name is on the $side edge, the target is [expr {$wanted eq "" ? "none" : $wanted}]"
        }
      }
      if {$layer ni [dict get $targets pin_layers]} {
        incr bad_layers
        if {$bad_layers <= 10} {
          fail "pin $name is on $layer"
        }
      }
    }
  }
  if {!$supply && [llength [$bterm getBPins]] == 0} {
    fail "port $name has no pin"
  }
}
if {$bad_sides == 0 && $bad_layers == 0} {
  pass "pins: [dict get $counts north] north, [dict get $counts south] south, [dict get $counts east] east, [dict get $counts west] west, all on [dict get $targets pin_layers]"
} elseif {$bad_sides > 10 || $bad_layers > 10} {
  fail "$bad_sides pins on the wrong edge and $bad_layers on the wrong layer in all"
}

# Hold the pins of each edge to their share of the usable tracks
# A track under a supply strap is not usable for a pin.
set tracks 0
foreach layer_name [dict get $targets pin_layers] {
  set layer [$tech findLayer $layer_name]
  set straps {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
          lappend straps [list [$box xMin] [$box xMax]]
        }
      }
    }
  }
  foreach x [[$block findTrackGrid $layer] getGridX] {
    set free 1
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set free 0
        break
      }
    }
    incr tracks $free
  }
}
foreach edge {north south} {
  set share [expr {double([dict get $counts $edge]) / $tracks}]
  if {$share <= [dict get $targets max_track_share]} {
    pass [format "%s edge uses %.0f%% of its %d tracks" $edge [expr {100 * $share}] $tracks]
  } else {
    fail [format "%s edge uses %.0f%% of its %d tracks" $edge [expr {100 * $share}] $tracks]
  }
}

# Keep every shape under the top layer
set high_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    set shape [odb::dbShape]
    while {[$shapes next $shape]} {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_shapes
      }
    }
  }
}
if {$high_shapes == 0} {
  pass "no wire above [dict get $targets top_layer]"
} else {
  fail "$high_shapes wires lie above [dict get $targets top_layer]"
}

# Order the register groups from north to south
set previous ""
foreach group [dict get $targets order] {
  set sum 0.0
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach prefix $group {
      if {[string first $prefix $name] == 0} {
        set box [$inst getBBox]
        set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    fail "no register matches $group"
    continue
  }
  set height [expr {$sum / $count / $dbu}]
  if {$previous eq "" || $height < $previous} {
    pass [format "%d registers of %s lie at %.0f um on average" $count $group $height]
  } else {
    fail [format "registers of %s lie at %.0f um, not south of the group before at %.0f um" $group $height $previous]
  }
  set previous $height
}

# Tell how a scan link passes a cell
# Gives 0 for a buffer or delay cell, 1 for an inverter, and nothing for any other cell. Timing repair on the routed
# layout puts inverter pairs on scan links, and bufinv inverts although its name begins like a buffer's.
proc link_cell {master} {
  if {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master]} {
    return 1
  }
  if {[regexp {__(buf|bufbuf|clkbuf|dlygate4sd[0-9]|dlymetal6s[0-9]s|clkdlybuf4s[0-9]+)_[0-9]+$} $master]} {
    return 0
  }
  return ""
}

# Find the next scan input from a net through buffers and inverters
# Gives the kind of stop, its object and the number of inversions on the way. A flop's output may also feed an output
# port, so the scan output port is preferred where a net reaches both.
proc next_scan_flop {net} {
  set queue [list [list $net 0]]
  set seen [dict create]
  set ports {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] net inversions
    set queue [lrange $queue 1 end]
    if {[dict exists $seen "$net $inversions"]} {
      continue
    }
    dict set seen "$net $inversions" 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        return [list flop $inst $inversions]
      }
      if {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        return [list block [list $inst $index] $inversions]
      }
      set inverts [link_cell [[$inst getMaster] getName]]
      if {[$iterm isInputSignal] && $inverts ne ""} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {($inversions + $inverts) % 2}]]
          }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [list [$bterm getName] $inversions]
      }
    }
  }
  set scan_ports [lsearch -all -inline -index 0 $ports scan_out*]
  set port [lindex [concat $scan_ports $ports] 0]
  if {$port eq ""} {
    return [list port "" 0]
  }
  return [list port {*}$port]
}

# Count the scan flip-flops
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  } elseif {[regexp {__e?df[a-z]+_[0-9]+$} $master]} {
    incr plain_flops
  }
}
if {$plain_flops == 0} {
  pass "$scan_flops scan flip-flops and no plain one"
} else {
  fail "$plain_flops flip-flops have no scan input"
}

# Trace each scan chain from its input port to its output port
# A hardened block's chain is passed from its scan input to the scan output of the same index, as the block's own
# check traces it. Every link must invert an even number of times.
set lengths {}
set chained 0
for {set chain 0} {$chain < [dict get $targets chains]} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL"} {
    fail "no port scan_in\[$chain\]"
    continue
  }
  set net [$input getNet]
  set length 0
  set blocks {}
  set end ""
  set last "scan_in\[$chain\]"
  while {$length <= $scan_flops && [llength $blocks] <= 2 * [llength [dict get $targets block_chains]]} {
    lassign [next_scan_flop $net] kind stop inversions
    if {$kind eq "flop"} {
      set name [$stop getName]
    } elseif {$kind eq "block"} {
      lassign $stop inst index
      set name "[$inst getName]/scan_in\[$index\]"
    } else {
      set name [expr {$stop eq "" ? "nothing" : $stop}]
    }
    if {$inversions} {
      fail "chain $chain inverts between $last and $name"
    }
    if {$kind eq "flop"} {
      incr length
      set last $name
      set net [[$stop findITerm Q] getNet]
    } elseif {$kind eq "block"} {
      set last "[$inst getName]/scan_out\[$index\]"
      lappend blocks "[$inst getName]/$index"
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } else {
      set end $stop
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  if {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain ends after $length flip-flops at [expr {$end eq "" ? "nothing" : $end}], after $last"
  }

  # Hold the chain's pass through hardened blocks to the plan
  set wanted [expr {[dict exists [dict get $targets block_chains] $chain] ? [dict get [dict get $targets block_chains] $chain] : {}}]
  if {$blocks ne $wanted} {
    fail "chain $chain passes through block chains {$blocks}, the target is {$wanted}"
  }
  lappend lengths $length
  incr chained $length
}
set balanced {}
foreach chain [dict get $targets balanced_chains] {
  lappend balanced [lindex $lengths $chain]
}
# A spread over the target passes only where signoff/pending has the row flow:LEVEL:chain_spread:SPREAD for exactly
# the spread found (three decimals), so that any other spread fails
proc pending_row {key} {
  if {![file readable signoff/pending]} {
    return 0
  }
  set handle [open signoff/pending r]
  set rows [split [read $handle] "\n"]
  close $handle
  foreach row $rows {
    if {[lindex [split [string trim $row]] 0] eq $key} {
      return 1
    }
  }
  return 0
}
if {[llength $lengths] == [dict get $targets chains]} {
  set spread [expr {double([tcl::mathfunc::max {*}$balanced] - [tcl::mathfunc::min {*}$balanced]) / [tcl::mathfunc::max {*}$balanced]}]
  set text "chains of $lengths flip-flops cover $chained of $scan_flops, spread [format %.3f $spread]"
  if {$chained != $scan_flops} {
    fail $text
  } elseif {$spread <= [dict get $targets chain_spread]} {
    pass "[llength $lengths] chains of $lengths flip-flops cover all $scan_flops"
  } elseif {[pending_row "flow:[$block getName]:chain_spread:[format %.3f $spread]"]} {
    pass "$text, over the target of [dict get $targets chain_spread], listed in signoff/pending"
  } else {
    fail "$text, over the target of [dict get $targets chain_spread]"
  }
}

# Give the verdict
if {$failures} {
  puts "check-layout: $failures targets missed"
  exit 1
}
puts "check-layout: all targets met"
