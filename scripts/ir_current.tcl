# Supply current against the technology's limits

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc stop {text} {
  puts "current: FAIL $text"
  exit 1
}

# Read the average current limits of the technology LEF
# Wires are limited in mA per um of width, cuts in mA per cut.
set limits [dict create]
set stream [open $::env(TECH_LEF)]
set layer ""
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
    set layer ""
  } elseif {$layer ne "" && [regexp {DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set limits $layer $value
  }
}
close $stream
if {[dict size $limits] == 0} {
  stop "no DCCURRENTDENSITY in $::env(TECH_LEF)"
}

# Index the supply shapes by layer and centre line
# A strap or rail is found from a segment's fixed coordinate. A via is found by its two layers as the one nearest
# the middle of its segment, whose ends lie on the nodes of the two metals, up to a few microns from the cut.
proc key {value} {
  return [format %.2f $value]
}
set widths [dict create]
set cuts [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set metals {}
        set count 0
        foreach via_box [$box getViaBoxes] {
          set via_layer [$via_box getTechLayer]
          if {[$via_layer getType] eq "CUT"} {
            incr count
          } else {
            lappend metals [$via_layer getName]
          }
        }
        set metals [lsort -unique $metals]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        dict lappend cuts "[join $metals -] [expr {int($x / 10)}] [expr {int($y / 10)}]" [list $x $y $count]
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] >= [$box getDY]} {
        set line "$layer h [key [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]"
        set width [expr {double([$box getDY]) / $dbu}]
      } else {
        set line "$layer v [key [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]]"
        set width [expr {double([$box getDX]) / $dbu}]
      }
      if {![dict exists $widths $line] || $width < [dict get $widths $line]} {
        dict set widths $line $width
      }
    }
  }
}

# Index the macros' supply pins too, which carry the grid's current across the macros
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set transform [$inst getTransform]
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getType] ne "ROUTING"} {
          continue
        }
        set placed [odb::Rect]
        $placed init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        $transform apply $placed
        set layer [[$box getTechLayer] getName]
        if {[$placed dx] >= [$placed dy]} {
          set line "$layer h [key [expr {([$placed yMin] + [$placed yMax]) / 2.0 / $dbu}]]"
          set width [expr {double([$placed dy]) / $dbu}]
        } else {
          set line "$layer v [key [expr {([$placed xMin] + [$placed xMax]) / 2.0 / $dbu}]]"
          set width [expr {double([$placed dx]) / $dbu}]
        }
        if {![dict exists $widths $line] || $width < [dict get $widths $line]} {
          dict set widths $line $width
        }
      }
    }
  }
}
puts "current: [dict size $widths] strap, rail and pin lines in the grid"

# Find the worst density of each layer in each current file
# A segment that no shape explains is a failure, never a skip.
foreach path $::env(CURRENT_FILES) {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set stream [open $path]
  gets $stream header
  if {![string match "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,*,Current*" $header]} {
    stop "$path has an unknown header: $header"
  }
  set worst [dict create]
  set unknown 0
  set rows 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ","] layer0 x0 y0 layer1 x1 y1 amperes
    incr rows
    set milliamperes [expr {1000.0 * abs($amperes)}]
    if {$layer0 eq $layer1} {
      set layer $layer0
      if {abs($y1 - $y0) < 1e-6} {
        set line_key "$layer h [key $y0]"
      } else {
        set line_key "$layer v [key $x0]"
      }
      if {![dict exists $widths $line_key]} {
        incr unknown
        continue
      }
      set capacity [expr {[dict get $limits $layer] * [dict get $widths $line_key]}]
      set where "$line_key, [key $x0] [key $y0] to [key $x1] [key $y1]"
    } else {
      set metals [lsort [list $layer0 $layer1]]
      set x [expr {($x0 + $x1) / 2}]
      set y [expr {($y0 + $y1) / 2}]
      set nearest ""
      for {set column [expr {int($x / 10) - 1}]} {$column <= int($x / 10) + 1} {incr column} {
        for {set row [expr {int($y / 10) - 1}]} {$row <= int($y / 10) + 1} {incr row} {
          if {![dict exists $cuts "[join $metals -] $column $row"]} {
            continue
          }
          foreach via [dict get $cuts "[join $metals -] $column $row"] {
            lassign $via via_x via_y count
            set distance [expr {abs($via_x - $x) + abs($via_y - $y)}]
            if {$distance < 5.0 && ($nearest eq "" || $distance < [lindex $nearest 0])} {
              set nearest [list $distance $via_x $via_y $count]
            }
          }
        }
      }
      set layer ""
      foreach cut_layer [$tech getLayers] {
        if {[$cut_layer getType] eq "CUT" && [$cut_layer getLowerLayer] ne "NULL" &&
            [lsort [list [[$cut_layer getLowerLayer] getName] [[$cut_layer getUpperLayer] getName]]] eq $metals} {
          set layer [$cut_layer getName]
        }
      }
      if {$layer eq "" || $nearest eq ""} {
        incr unknown
        continue
      }
      lassign $nearest distance via_x via_y count
      set capacity [expr {[dict get $limits $layer] * $count}]
      set where "[join $metals -] [key $via_x] [key $via_y], $count cuts"
    }
    set load [expr {$milliamperes / $capacity}]
    if {![dict exists $worst $layer] || $load > [lindex [dict get $worst $layer] 0]} {
      dict set worst $layer [list $load $milliamperes $capacity $where]
    }
  }
  close $stream
  if {$rows == 0} {
    stop "$path has no segment"
  }
  if {$unknown} {
    puts "current: FAIL $path, $unknown of $rows segments match no supply shape of the database"
    incr failures
  }
  foreach layer [lsort [dict keys $worst]] {
    lassign [dict get $worst $layer] load milliamperes capacity where
    set text [format "%s, %s worst %.3f mA against %.3f mA (%.0f%%) at %s" \
      [file tail $path] $layer $milliamperes $capacity [expr {100 * $load}] $where]
    if {$load <= 1.0} {
      puts "current: ok   $text"
    } else {
      puts "current: FAIL $text"
      incr failures
    }
  }
}

# Give the verdict
if {$failures} {
  puts "current: $failures over the limit or unexplained"
  exit 1
}
puts "current: every strap, rail and via within its average current limit"
