# Flow result check

set level $::env(LEVEL)
set failures 0
proc fail {text} {
  upvar #0 failures failures
  incr failures
  puts "check-flow: FAIL $text"
}
proc pass {text} {
  puts "check-flow: ok   $text"
}
proc require {path} {
  if {![file readable $path]} {
    puts "check-flow: FAIL cannot read $path"
    exit 1
  }
  return $path
}

# Read the pending list
# A row keyed LEVEL:slack or LEVEL:routing (optionally with an item) lets that miss stand.
set pending {}
if {[file readable signoff/pending]} {
  set handle [open signoff/pending r]
  foreach line [split [read $handle] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $handle
}
proc listed {check} {
  upvar #0 pending pending level level
  foreach key $pending {
    if {$key eq "$level:$check" || [string match "$level:$check:*" $key]} {
      return 1
    }
  }
  return 0
}

# Tell whether a configuration's row lists a check
proc listed_for {name check} {
  upvar #0 pending pending
  foreach key $pending {
    if {$key eq "$name:$check" || [string match "$name:$check:*" $key]} {
      return 1
    }
  }
  return 0
}

# Check slack in every mode and corner of the final timing
# The flow times the layout at its own grade, so a miss stands under that grade's configuration in the list.
set slack_config [expr {[info exists ::env(SLACK_CONFIG)] && $::env(SLACK_CONFIG) ne "" ? $::env(SLACK_CONFIG) : $level}]
set reports [lsort [glob -nocomplain $::env(TIMING_DIR)/final_timing_*.txt]]
if {[llength $reports] == 0} {
  fail "no final timing report in $::env(TIMING_DIR)"
}
foreach report $reports {
  set handle [open $report r]
  set text [read $handle]
  close $handle
  if {![regexp {timing: (\S+) mode, (\S+) corner, setup worst (-?[0-9.]+) ns, total (-?[0-9.]+) ns, hold worst (-?[0-9.]+) ns} \
        $text -> mode corner setup total hold]} {
    fail "no timing summary line in $report"
    continue
  }
  set text [format "%s %s: setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
  if {$setup >= 0 && $hold >= 0} {
    pass $text
  } elseif {[listed_for $slack_config slack]} {
    pass "$text, negative slack listed in signoff/pending"
  } else {
    fail "$text, negative slack not listed in signoff/pending"
  }
}

# Check the router's own rule check
set drc_report [require $::env(ROUTE_DRC_REPORT)]
set markers 0
set handle [open $drc_report r]
foreach line [split [read $handle] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $handle
if {$markers == 0 && [file size $drc_report] == 0} {
  pass "router rule check: no violation"
} elseif {$markers == 0} {
  fail "router rule check report $drc_report is not empty and holds no violation line that this check can read"
} elseif {[listed routing]} {
  pass "router rule check: $markers violations, listed in signoff/pending"
} else {
  fail "router rule check: $markers violations, not listed in signoff/pending"
}

# Check the global routes for overflow
# The global router reports overflow against the tracks it leaves the detailed router, after the flow's held-back
# share. The router's log reader (ROUTE_LOG_READER) gives the overflow at the end of the whole global route and of
# each incremental route after repair; the check judges the whole route and the last route. A level that names no
# ROUTE_LOG is not held to it. Overflow passes only where signoff/pending has the row flow:LEVEL:overflow:EDGES (the
# whole route) or flow:LEVEL:overflow-last:EDGES (the last route) for exactly the number of edges found, so that any
# other count fails; the name flow keeps the rows apart from the sign-off command's own checks.
proc judge_overflow {route key} {
  upvar #0 pending pending level level
  lassign $route name tracks edges short
  set text "$name: $tracks tracks over on $edges gcell edges, $short of them short of physical tracks"
  if {$tracks == 0 && $edges eq "0"} {
    pass "$name: no overflow"
  } elseif {$edges ne "unknown" && [lsearch -exact $pending "flow:$level:$key:$edges"] >= 0} {
    pass "$text, listed in signoff/pending"
  } else {
    fail "$text, not listed in signoff/pending"
  }
}
if {[info exists ::env(ROUTE_LOG)] && $::env(ROUTE_LOG) ne ""} {
  source [require $::env(ROUTE_LOG_READER)]
  if {[catch {route_overflow [require $::env(ROUTE_LOG)]} routes]} {
    fail "cannot read the global routes' overflow in $::env(ROUTE_LOG): $routes"
  } else {
    foreach route [lrange $routes 1 end-1] {
      lassign $route name tracks edges short
      puts "check-flow: note $name: $tracks tracks over on $edges gcell edges, $short short of physical tracks"
    }
    judge_overflow [lindex $routes 0] overflow
    if {[llength $routes] > 1} {
      judge_overflow [lindex $routes end] overflow-last
    }
  }
}

# Load the final database
read_db [require $::env(LAYOUT_ODB)]
set block [ord::get_db_block]
set die [$block getDieArea]

# Find unrouted signal nets
set unrouted 0
set routed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 10} {
      puts "check-flow: unrouted net [$net getName]"
    }
  } else {
    incr routed
  }
}
if {$unrouted == 0} {
  pass "$routed signal nets routed, none left open"
} else {
  fail "$unrouted signal nets have no wire"
}

# Find supply pins left unconnected
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 10} {
        puts "check-flow: open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
if {$open_supplies == 0} {
  pass "every supply pin is on a supply net"
} else {
  fail "$open_supplies supply pins are on no net"
}

# Check the macros: placed, inside the die, apart
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bad_macros 0
foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    fail "macro [$macro getName] is not placed"
    incr bad_macros
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro [$macro getName] lies outside the die"
    incr bad_macros
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax] && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
      incr bad_macros
    }
  }
}
if {$bad_macros == 0} {
  pass "[llength $macros] macros placed inside the die, none overlapping"
}

# Check the placement's legality
if {[catch {check_placement -verbose} message]} {
  fail "placement is not legal: $message"
} else {
  pass "placement is legal"
}

# Report
if {$failures > 0} {
  puts "check-flow: $failures checks failed"
  exit 1
}
puts "check-flow: all checks passed"
exit 0
