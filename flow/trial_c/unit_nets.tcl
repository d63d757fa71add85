# Nets of one unit

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set focus_units $::env(UNITS)
set report [open $::env(REPORT) w]

# Write a line to the report and to the log
proc tell {handle text} {
  puts $handle $text
  puts "unit-nets: $text"
}

# Name the unit of a named cell
# Registers, clock gates, synchronizers and ties keep their RTL path, and a macro is a unit of its own. Logic
# from synthesis and layout has no unit in its name.
proc named_unit {inst} {
  set name [$inst getName]
  if {[regexp {^([A-Za-z]\w*)\.} $name -> unit] && [string match u_* $unit]} {
    return $unit
  }
  if {[[$inst getMaster] isBlock]} {
    return $name
  }
  return ""
}

# Give a logic cell the units that its outputs reach
# The fan-out is followed through unnamed logic to the named cells and ports at its end.
proc reached {inst} {
  global reach_memo
  if {[info exists reach_memo($inst)]} {
    return $reach_memo($inst)
  }
  set reach_memo($inst) {}
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set unit [named_unit [$load getInst]]
      if {$unit ne ""} {
        lappend found $unit
      } else {
        lappend found {*}[reached [$load getInst]]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend found "port [regsub {\[\d+\]$} [$bterm getName] {}]"
    }
  }
  set reach_memo($inst) [lsort -unique $found]
}

# Name the unit of any cell
# Logic whose outputs reach one unit belongs to it. Logic that reaches several was shared or merged across a
# unit boundary by synthesis, and is named by all of them.
proc cell_unit {inst} {
  set unit [named_unit $inst]
  if {$unit ne ""} {
    return $unit
  }
  join [reached $inst] +
}

# Attribute every cell
set units [dict create]
set counts [dict create]
foreach inst [$block getInsts] {
  set unit [cell_unit $inst]
  dict set units $inst $unit
  dict incr counts $unit
}

foreach focus $focus_units {
  set named 0
  foreach inst [$block getInsts] {
    if {[named_unit $inst] eq $focus} {
      incr named
    }
  }
  if {$named == 0} {
    puts "unit-nets: FAIL no cell of $focus in the database"
    exit 1
  }

  # Count the cells of the unit, its own and shared
  set own [expr {[dict exists $counts $focus] ? [dict get $counts $focus] : 0}]
  set shared {}
  dict for {unit count} $counts {
    if {[string first + $unit] >= 0 && $focus in [split $unit +]} {
      lappend shared $unit $count
    }
  }
  set shared_total [tcl::mathop::+ 0 {*}[dict values $shared]]
  tell $report "unit $focus: $own cells, $named of them named, $shared_total logic cells shared with other units"
  foreach {unit count} [lsort -stride 2 -index 1 -integer -decreasing $shared] {
    tell $report [format "  shared %5d  %s" $count $unit]
  }

  # Count the nets that join the unit with another, by direction
  set joins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      set unit [dict get $units [$iterm getInst]]
      if {[$iterm isOutputSignal]} {
        set driver $unit
      } else {
        lappend loads $unit
      }
    }
    foreach bterm [$net getBTerms] {
      set port "port [regsub {\[\d+\]$} [$bterm getName] {}]"
      if {[$bterm getIoType] eq "INPUT"} {
        set driver $port
      } else {
        lappend loads $port
      }
    }
    set loads [lsort -unique $loads]
    if {$driver eq $focus} {
      foreach load $loads {
        if {$load ne $focus} {
          dict incr joins "to $load"
        }
      }
    } elseif {$focus in $loads && $driver ne ""} {
      dict incr joins "from $driver"
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $joins]]
  tell $report "unit $focus: $total nets to or from other units"
  foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $joins] {
    tell $report [format "  %5d  %s" $count $key]
  }

  # Give the mean height of the named cells in a placed layout
  set placed 0
  set sum_x 0.0
  set sum_y 0.0
  foreach inst [$block getInsts] {
    if {[named_unit $inst] eq $focus && [$inst isPlaced]} {
      lassign [$inst getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr placed
    }
  }
  if {$placed > 0} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    tell $report [format "unit %s: %d named cells placed, mean at x %.0f um, y %.0f um" $focus $placed \
      [expr {$sum_x / $placed / $dbu}] [expr {$sum_y / $placed / $dbu}]]
  }
}
close $report
