# SRAM pin buffers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8]
set buffer_width [$buffer_master getWidth]

# Record the sites that taps and fixed cells already hold, row by row
set rows [$block getRows]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# Find the free site nearest a point for one buffer
# Rows within 40 um are searched one site at a time outward from the point.
proc nearest_site {rows taken buffer_width x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set reach [expr {40 * $dbu}]
  set best {}
  foreach row $rows {
    set box [$row getBBox]
    set row_y [$box yMin]
    set distance_y [expr {abs($row_y + [$box dy] / 2 - $y)}]
    if {$distance_y > $reach || ($best ne "" && $distance_y >= [lindex $best 0])} {
      continue
    }
    set site [[$row getSite] getWidth]
    set origin [$box xMin]
    set start [expr {$origin + $site * round(double($x - $buffer_width / 2 - $origin) / $site)}]
    set occupied [expr {[dict exists $taken $row_y] ? [dict get $taken $row_y] : {}}]
    for {set step 0} {$step * $site <= $reach} {incr step} {
      set found 0
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate < [$box xMin] || $candidate + $buffer_width > [$box xMax]} {
          continue
        }
        set clear 1
        foreach span $occupied {
          if {$candidate < [lindex $span 1] && $candidate + $buffer_width > [lindex $span 0]} {
            set clear 0
            break
          }
        }
        if {$clear} {
          set cost [expr {$distance_y + abs($candidate + $buffer_width / 2 - $x)}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $row $candidate]
          }
          set found 1
          break
        }
      }
      if {$found} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "sram buffers: no free site within 40 um of ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
  }
  return [lrange $best 1 2]
}

# Put a buffer beside each address and mask pin of every SRAM
# The macro's Liberty limits these pins to 0.04 ns, which no cell meets at the slow corner, so a strong buffer
# next to each pin keeps its wire short. The buffers are fixed and kept out of timing repair.
set buffers {}
set constant 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![regexp {u_(mask|meta)_sram[0-9]*} [$inst getName] unit]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {![regexp {^(addr[01]|wmask0)\[} $pin] || $net eq "NULL"} {
      continue
    }

    # Leave tied pins alone
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getMaster]
      }
    }
    if {$driver ne "" && [string match *conb* [$driver getName]]} {
      incr constant
      continue
    }

    # Place the buffer on the free site nearest the pin
    lassign [$iterm getAvgXY] found pin_x pin_y
    lassign [nearest_site $rows $taken $buffer_width $pin_x $pin_y] row buffer_x
    regsub -all {[][]} $pin _ suffix
    set name "${unit}_${suffix}buffer"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $buffer_x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    lappend buffers $buffer
    dict lappend taken [[$row getBBox] yMin] [list $buffer_x [expr {$buffer_x + $buffer_width}]]

    # Move the pin onto the buffer's output
    set pin_net [odb::dbNet_create $block "${unit}_${suffix}pin"]
    $iterm disconnect
    $iterm connect $pin_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $pin_net
  }
}
# Join the buffers to the supplies, then freeze them
global_connect
foreach buffer $buffers {
  $buffer setDoNotTouch 1
}
puts "sram buffers: [llength $buffers] buffers beside SRAM address and mask pins, $constant tied pins left alone"
