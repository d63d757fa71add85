# Supply feed points of both levels

read_db $::env(LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set partition_name $::env(FEED_PARTITION)
set nets {VDD VSS}

proc microns {value} {
  upvar #0 dbu dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc stop {text} {
  puts "sources: FAIL $text"
  exit 1
}

# Feed the top where the chip can reach it
# Nothing lies above met5, so the chip joins the block only where its straps end on the outline. The met5 straps
# end on the east edge, and the met4 straps that reach the north or south edge end there. The west edge abuts the
# hit receiver and takes no feed.
set top_sources [dict create]
foreach name $nets {
  set net [$block findNet $name]
  set east 0
  set north 0
  set south 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set width [expr {min([$box getDX], [$box getDY])}]
      if {$layer eq "met5" && [$box getDX] > [$box getDY] && [$box xMax] >= [$core xMax]} {
        dict lappend top_sources $name [list met5 [microns [expr {[$box xMax] - $width / 2}]] \
          [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
        incr east
      }
      if {$layer eq "met4" && [$box getDY] > [$box getDX]} {
        set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        if {[$box yMax] >= [$core yMax] - 3 * $dbu} {
          dict lappend top_sources $name [list met4 $x [microns [expr {[$box yMax] - $width / 2}]]]
          incr north
        }
        if {[$box yMin] <= [$core yMin] + 3 * $dbu} {
          dict lappend top_sources $name [list met4 $x [microns [expr {[$box yMin] + $width / 2}]]]
          incr south
        }
      }
    }
  }
  puts "sources: top $name, $east met5 ends on the east edge, $north met4 ends on the north edge, $south on the south edge"
  if {$east == 0 || $north == 0 || $south == 0} {
    stop "the top's $name grid has an edge without strap ends"
  }
}

# Feed the partition where the top's straps via down onto its pins
# Every partition sits in the same rows at a whole number of strap pitches, so each sees the same via points. The
# points of each are taken relative to its origin, and they must agree.
set partition_sources [dict create]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_name} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  stop "no instance of $partition_name"
}
foreach name $nets {
  set net [$block findNet $name]
  set reference {}
  foreach inst $partitions {
    if {[$inst getOrient] ne "R0"} {
      stop "[$inst getName] is placed [$inst getOrient], and its points would need turning"
    }
    set outline [$inst getBBox]
    lassign [$inst getLocation] origin_x origin_y
    set points {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set layers [lmap via_box [$box getViaBoxes] { [$via_box getTechLayer] getName }]
        if {"met4" ni $layers || "met5" ni $layers} {
          continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$x <= [$outline xMin] || $x >= [$outline xMax] || $y <= [$outline yMin] || $y >= [$outline yMax]} {
          continue
        }
        lappend points [list met4 [microns [expr {$x - $origin_x}]] [microns [expr {$y - $origin_y}]]]
      }
    }
    set points [lsort -unique $points]
    puts "sources: [$inst getName] $name, [llength $points] via points"
    if {[llength $points] == 0} {
      stop "[$inst getName] has no $name via point"
    }
    if {$reference eq ""} {
      set reference $points
    } elseif {$points ne $reference} {
      stop "[$inst getName] has other $name via points than [[lindex $partitions 0] getName]"
    }
  }
  dict set partition_sources $name $reference
}

# Write the feed of each level for its sign-off configuration
proc write_sources {path sources comment} {
  set stream [open $path w]
  puts $stream "# Supply feed points, written by scripts/power_sources.tcl from the top's final database"
  puts $stream "# $comment"
  puts $stream "\[power\]"
  dict for {name points} $sources {
    puts $stream "sources.$name = \["
    foreach point $points {
      lassign $point layer x y
      puts $stream "  \[\"$layer\", $x, $y\],"
    }
    puts $stream "\]"
  }
  close $stream
  puts "sources: wrote $path"
}

write_sources $::env(TOP_SOURCES) $top_sources \
  "The chip feeds the met5 strap ends on the east edge and the met4 strap ends on the north and south edges."
write_sources $::env(PARTITION_SOURCES) $partition_sources \
  "The top's met5 straps feed the partition through the via4 on its met4 supply pins, in partition coordinates."
