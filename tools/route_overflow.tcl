# Reader of the global router's overflow lines
#
# route_overflow LOG returns one entry for each global route that the log shows, in order: the whole route first,
# then each incremental route after repair and each whole route run again. An entry is {name tracks edges short}:
# the tracks and gcell edges over the capacity that the router leaves the detailed router, and the edges with more
# wires than physical tracks. A whole route closes with the router's congestion table, whose total row gives its
# final overflow, and so does an incremental route run verbose. A figure that the router's lines do not give is
# "unknown", and so is every figure of an incremental route that prints neither an overflow line nor the table,
# since the router prints no overflow line when it ends clean. The proc raises an error on an overflow line that it
# cannot read and on a whole route that ends without its table.

proc route_overflow {path} {
  set handle [open $path r]
  set lines [split [read $handle] "\n"]
  close $handle
  set routes {}
  set name ""
  set state ""
  set table ""
  set whole 0
  set count 0
  foreach line $lines {
    # A routing command starts a new route, and so does the line that opens an incremental route where the flow
    # does not echo the command (after antenna repair); the start of an incremental route routes nothing
    set opens [expr {[regexp {^global_route(\s|$)} $line] && ![string match "*-start_incremental*" $line]}]
    if {[regexp {GRT-0752\]} $line] && ($name eq "" || $state ne "")} {
      set opens 1
    }
    if {$opens} {
      if {$name ne ""} {
        lappend routes [close_route $name $state $whole $table]
      }
      incr count
      set whole [expr {[regexp {^global_route(\s|$)} $line] && ![string match "*-end_incremental*" $line]}]
      if {$count == 1} {
        set name "whole global route"
      } elseif {$whole} {
        set name "whole global route again ([expr {$count - 1}])"
      } else {
        set name "incremental global route [expr {$count - 1}]"
      }
      set state ""
      set table ""
    }
    if {[regexp {^global_route(\s|$)} $line]} {
      continue
    }
    if {[regexp {^Total\s+[0-9]+\s+[0-9]+\s+[0-9.]+%\s+[0-9]+\s*/\s*[0-9]+\s*/\s*([0-9]+)\s*$} $line -> total]} {
      set table $total
      continue
    }
    if {![regexp {GRT-[0-9]+\]} $line] || ![regexp -nocase {overflow|exceed|short of tracks|free tracks} $line]} {
      continue
    }
    if {[regexp {GRT-9038\] Overflow of the first routes:} $line]} {
      continue
    } elseif {[regexp {GRT-0752\] Incremental routing of [0-9]+ nets left an overflow of [0-9]+\.} $line]} {
      continue
    } elseif {[regexp {GRT-9038\] Overflow: ([0-9]+) tracks on ([0-9]+) gcell edges, ([0-9]+) edges short of tracks\.} \
                $line -> tracks edges short]} {
      set state [list $tracks $edges $short]
    } elseif {[regexp {GRT-9010\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks; all have free tracks\.} \
                $line -> edges tracks]} {
      set state [list $tracks $edges 0]
    } elseif {[regexp {GRT-9016\] ([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks, and ([0-9]+) have more wires than free tracks} \
                $line -> edges tracks short]} {
      set state [list $tracks $edges $short]
    } elseif {[regexp {GRT-1288\] Incremental routing left ([0-9]+) tracks of overflow above the least that the routes held; ([0-9]+) gcell edges have more wires than free tracks} \
                $line -> tracks short]} {
      set state [list $tracks unknown $short]
    } elseif {[regexp {GRT-9011\] Tightest area} $line]} {
      continue
    } elseif {[regexp {GRT-9012\] [0-9]+% of the die asks for more than detailed routing can fill} $line]} {
      continue
    } else {
      error "cannot read this overflow line: [string trim $line]"
    }
  }
  if {$name eq ""} {
    error "no global route in $path"
  }
  lappend routes [close_route $name $state $whole $table]
  return $routes
}

# Entry of one route from its last overflow line and the total of its congestion table
proc close_route {name state whole table} {
  if {$whole} {
    if {$table eq ""} {
      error "the $name ends without the router's congestion table"
    }
    if {$table == 0} {
      return [list $name 0 0 0]
    }
    if {$state ne "" && [lindex $state 0] == $table} {
      return [concat [list $name] $state]
    }
    return [list $name $table unknown unknown]
  }
  if {$table ne ""} {
    if {$table == 0} {
      return [list $name 0 0 0]
    }
    if {$state ne "" && [lindex $state 0] == $table} {
      return [concat [list $name] $state]
    }
    return [list $name $table unknown unknown]
  }
  if {$state eq ""} {
    return [list $name unknown unknown unknown]
  }
  return [concat [list $name] $state]
}
