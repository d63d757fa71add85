# Spare-cell report

set failures 0
proc fail {text} {
  upvar #0 failures failures
  incr failures
  puts "spares: FAIL $text"
}
proc require {path} {
  if {![file readable $path]} {
    puts "spares: FAIL cannot read $path"
    exit 1
  }
  return $path
}

# Read the layout
set platform $::env(FLOW_HOME)/platforms/sky130hd
read_lef [require $platform/lef/sky130_fd_sc_hd.tlef]
read_lef [require $platform/lef/sky130_fd_sc_hd_merged.lef]
foreach lef [expr {[info exists ::env(SPARE_LEFS)] ? $::env(SPARE_LEFS) : ""}] {
  read_lef [require $lef]
}
read_def [require $::env(SPARE_DEF)]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set limit $::env(SPARE_REACH_UM)
set level [$block getName]
puts "spares: $level, $::env(SPARE_DEF)"

# Give the centre of an instance in microns
proc centre {inst} {
  upvar #0 dbu dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Trace a clock net back through buffers, inverters and clock gates to its port
proc clock_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Tell whether a net reaches only scan inputs and scan output ports, through buffers, inverters and delay cells
# Antenna diodes on the way are no load.
proc scan_only {net} {
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net in $seen} {
      continue
    }
    lappend seen $net
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        return 0
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" || ([[$inst getMaster] isBlock] && [string match scan_in* $pin]) ||
          [string match *__diode* [[$inst getMaster] getName]]} {
        continue
      }
      if {![regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        return 0
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return 1
}

# Tell whether a spare is free
# A spare is free while every input is still on a net that a spare tie cell drives. Scan and clock pins of the
# flip-flops do not count, since those are stitched and clocked from the start.
proc is_free {inst spares} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT" || [$mterm getName] in {CLK SCD SCE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [regexp {^spare_[0-9]+_tie$} [[$driver getInst] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      return 0
    }
  }
  return 1
}

# Find the spares by name and group them into islands
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_([a-z0-9]+)$} [$inst getName] -> island kind]} {
    dict set spares [$inst getName] [list $inst $island [regsub {[0-9]+$} $kind ""]]
  }
}
set type_order {flop mux nand nor a21oi o21ai xor inv buf diode tie}
set islands [dict create]
set type_counts [dict create]
set free_counts [dict create]
dict for {name entry} $spares {
  lassign $entry inst island type
  if {![$inst isPlaced]} {
    fail "spare $name is not placed"
    continue
  }
  lassign [centre $inst] x y
  set free [is_free $inst $spares]
  set clock ""
  if {$type eq "flop"} {
    set clock [clock_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
      fail "spare flip-flop $name is clocked from no port"
    }
  }
  dict lappend islands $island [list $name $type $x $y $free $clock [[$inst getMaster] getName]]
  dict incr type_counts $type
  if {$free} {
    dict incr free_counts $type
  }
  if {$type ni $type_order} {
    lappend type_order $type
  }
}
set types {}
foreach type $type_order {
  if {[dict exists $type_counts $type]} {
    lappend types $type
  }
}
if {[dict size $spares] == 0} {
  fail "$level has no spare cells"
}

# List the spares put to use
set used {}
dict for {name entry} $spares {
  lassign $entry inst island type
  if {$type ne "tie" && ![is_free $inst $spares]} {
    lappend used "$name ([string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]])"
  }
}
set free_total 0
dict for {type count} $free_counts {
  if {$type ne "tie"} {
    incr free_total $count
  }
}
puts "spares: $level uses [llength $used] spare cells and leaves $free_total free[expr {[llength $used] ? ": [join [lsort -dictionary $used] {, }]" : ""}]"

# Report each island and keep its cells in a file
set island_file [open $::env(SPARE_ISLANDS_FILE) w]
puts $island_file "island cell master x_um y_um free clock"
set island_data {}
foreach island [lsort -integer [dict keys $islands]] {
  set cells [dict get $islands $island]
  set sum_x 0.0
  set sum_y 0.0
  set free 0
  set clocks {}
  foreach cell $cells {
    lassign $cell name type x y cell_free clock master
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr free $cell_free
    if {$clock ne "" && $clock ni $clocks} {
      lappend clocks $clock
    }
    puts $island_file [format "%d %s %s %.2f %.2f %s %s" $island $name $master $x $y \
      [expr {$cell_free ? "yes" : "no"}] [expr {$clock eq "" ? "-" : $clock}]]
  }
  set centre_x [expr {$sum_x / [llength $cells]}]
  set centre_y [expr {$sum_y / [llength $cells]}]
  set spread 0.0
  foreach cell $cells {
    set spread [expr {max($spread, abs([lindex $cell 2] - $centre_x) + abs([lindex $cell 3] - $centre_y))}]
  }
  lappend island_data [list $island $centre_x $centre_y $spread $cells]
  puts [format "spares: island %d at (%.1f, %.1f) um, %d cells within %.1f um, %d free, clock %s" $island \
    $centre_x $centre_y [llength $cells] $spread $free [expr {[llength $clocks] ? [join $clocks ", "] : "none"}]]
}
close $island_file

# Measure every logic cell's distance to the nearest island's centre and to the nearest free spare of each type
# Taps, fill, decap and antenna diodes are not logic.
set table [open $::env(SPARE_TABLE) w]
puts $table "cell master x_um y_um island_um [join $types { }]"
set bands {50 100 150}
set band_counts [lrepeat [expr {[llength $bands] + 1}] 0]
set worst_type [dict create]
set logic_count 0
set unplaced 0
set over {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [dict exists $spares [$inst getName]] ||
      [regexp {__(tapvpwrvgnd|fill|decap|diode)} [$master getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr logic_count
  lassign [centre $inst] x y

  # Rank the islands by the distance to their centres
  set ranked {}
  foreach entry $island_data {
    lassign $entry island centre_x centre_y spread
    lappend ranked [list $entry [expr {abs($centre_x - $x) + abs($centre_y - $y) - $spread}]]
  }
  set island_distance Inf
  set nearest [dict create]
  foreach rank [lsort -real -index 1 $ranked] {
    lassign $rank entry least
    set bound $island_distance
    foreach type $types {
      set bound [expr {max($bound, [dict exists $nearest $type] ? [dict get $nearest $type] : Inf)}]
    }
    if {$least > $bound} {
      break
    }
    lassign $entry island centre_x centre_y
    set island_distance [expr {min($island_distance, abs($centre_x - $x) + abs($centre_y - $y))}]
    foreach cell [lindex $entry 4] {
      lassign $cell name type cell_x cell_y free
      set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
      if {$free && (![dict exists $nearest $type] || $distance < [dict get $nearest $type])} {
        dict set nearest $type $distance
      }
    }
  }

  # Keep the row and count the cell in its band
  set row [format "%s %s %.2f %.2f %.1f" [$inst getName] [$master getName] $x $y $island_distance]
  foreach type $types {
    if {[dict exists $nearest $type]} {
      set distance [dict get $nearest $type]
      append row [format " %.1f" $distance]
      if {![dict exists $worst_type $type] || $distance > [dict get $worst_type $type]} {
        dict set worst_type $type $distance
      }
    } else {
      append row " -"
      dict set worst_type $type Inf
    }
  }
  puts $table $row
  set band 0
  while {$band < [llength $bands] && $island_distance > [lindex $bands $band]} {
    incr band
  }
  lset band_counts $band [expr {[lindex $band_counts $band] + 1}]
  if {$island_distance > $limit} {
    lappend over [list [$inst getName] $x $y $island_distance]
  }
}
close $table

# Summarize the level
set text {}
foreach type $types {
  lappend text "$type [dict get $type_counts $type]"
}
puts "spares: $level has [dict size $islands] islands and [dict size $spares] spare cells[expr {[llength $text] ? ": [join $text {, }]" : ""}]"
set text {}
foreach type $types {
  lappend text "$type [expr {[dict exists $free_counts $type] ? [dict get $free_counts $type] : 0}]"
}
if {[llength $text]} {
  puts "spares: free spares: [join $text {, }]"
}
set text {}
foreach type $types {
  lappend text [format "%s %.1f" $type [dict get $worst_type $type]]
}
if {[llength $text]} {
  puts "spares: worst distance in um from a logic cell to a free spare: [join $text {, }]"
}
set text {}
set low 0
foreach high $bands count [lrange $band_counts 0 end-1] {
  lappend text "$low to $high um $count"
  set low $high
}
lappend text "over $low um [lindex $band_counts end]"
puts "spares: $logic_count logic cells by distance to the nearest island: [join $text {, }]"
puts "spares: table of every logic cell in $::env(SPARE_TABLE), spare cells in $::env(SPARE_ISLANDS_FILE)"

# Give the verdict
if {$unplaced > 0} {
  fail "$unplaced logic cells are not placed"
}
if {[llength $over]} {
  fail "[llength $over] logic cells have no island within $limit um"
  foreach entry [lrange [lsort -real -decreasing -index 3 $over] 0 4] {
    lassign $entry name x y distance
    puts [format "spares:   %s at (%.1f, %.1f) um, nearest island %s" $name $x $y \
      [expr {$distance == Inf ? "none" : [format "%.1f um" $distance]}]]
  }
}
if {$failures} {
  puts "spares: $level FAILED"
  exit 1
}
puts "spares: $level PASS, every logic cell has an island within $limit um"
