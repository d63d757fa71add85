# Antenna repair at the SRAM pins on the routed layout
# A net into an SRAM pin can reach it along met5 over the macro, far from any row, where the router's repair has no
# site for a diode or a repeater. Such a net then breaks the met5 rule at the SRAM's gate, whose area is small. Each
# SRAM pin of a net that still breaks a rule gets a repeater of its own in the row nearest the pin: the long wire
# then ends at standard-cell gates in the rows, where the router's repair can add diodes, and the SRAM's own wire is
# short. Only the new repeaters move; the wires at their pins are routed again.

set block [ord::get_db_block]

# Give the nets that break a rule, by name, from a report of check_antennas
proc antenna_nets {report} {
  set source [open $report]
  set nets {}
  set net ""
  while {[gets $source line] >= 0} {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
    } elseif {[regexp {\(VIOLATED\)} $line]} {
      if {$net eq ""} {
        close $source
        error "antenna: a violation in $report before any net"
      }
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  close $source
  return $nets
}

# Give the point of the row nearest to a point, in database units
proc nearest_row_point {block x y} {
  set best ""
  foreach row [$block getRows] {
    set box [$row getBBox]
    set px [expr {min(max($x, [$box xMin]), [$box xMax])}]
    set py [expr {min(max($y, [$box yMin]), [$box yMax])}]
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $px $py]
    }
  }
  if {$best eq ""} {
    error "antenna: the layout has no rows"
  }
  lrange $best 1 2
}

set report_dir $::env(REPORTS_DIR)
set count [check_antennas -report_file $report_dir/drt_macro_antennas_before.log]
set nets [antenna_nets $report_dir/drt_macro_antennas_before.log]
puts "antenna: $count violations on the routed layout, nets [join $nets {, }]"
if {[llength $nets] != 0 && $count == 0} {
  error "antenna: the report lists violations that check_antennas did not count"
}

set dbu [$block getDbUnitsPerMicron]
set repeaters {}
set changed {}
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "antenna: no net $name"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK" || [$iterm getIoType] ne "INPUT"} {
      continue
    }
    set pin [$inst getName]/[[$iterm getMTerm] getName]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      error "antenna: no shape for $pin"
    }
    lassign [nearest_row_point $block $x $y] row_x row_y
    set repeater [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -load_pins [get_pins $pin] \
      -location [list [expr {double($row_x) / $dbu}] [expr {double($row_y) / $dbu}]] \
      -buffer_name sram_antbuf -net_name sram_antnet]
    set repeater [$block findInst [get_full_name $repeater]]
    lappend repeaters $repeater
    lappend changed $net [[$repeater findITerm X] getNet]
    puts [format "antenna: %s on %s gets repeater %s near (%.1f, %.1f) um" $pin $name [$repeater getName] \
      [expr {double($row_x) / $dbu}] [expr {double($row_y) / $dbu}]]
  }
}
if {[llength $nets] && ![llength $repeaters]} {
  puts "antenna: no violating net leads into an SRAM pin"
}

if {[llength $repeaters]} {
  # Legalize the new repeaters alone
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $repeaters $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  foreach repeater $repeaters {
    set box [$repeater getBBox]
    puts [format "antenna: %s placed at (%.1f, %.1f) um" [$repeater getName] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }

  # Route the wires at the repeaters again
  global_route -start_incremental
  foreach net [lsort -unique $changed] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 10
  set count [check_antennas -report_file $report_dir/drt_macro_antennas_after.log]
  puts "antenna: $count violations after [llength $repeaters] repeaters at SRAM pins"
}
