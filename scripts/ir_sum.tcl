# Summed IR drop of both levels

package require json

set failures 0
proc fail {text} {
  upvar #0 failures failures
  incr failures
  puts "ir: FAIL $text"
}
proc pass {text} {
  puts "ir: ok   $text"
}
proc stop {text} {
  puts "ir: FAIL $text"
  exit 1
}

# Read the worst drop of each rail from a sign-off report
# The ir check gives one item a rail, named drop/NET, with the drop as a share of the supply and in millivolts.
proc rail_drops {path} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set stream [open $path]
  set report [json::json2dict [read $stream]]
  close $stream
  if {![dict exists $report checks ir items]} {
    stop "$path has no ir check; the sign-off run must include it"
  }
  set drops [dict create]
  foreach item [dict get $report checks ir items] {
    set name [dict get $item name]
    if {![regexp {^drop/(.+)$} $name -> net]} {
      continue
    }
    set text [dict get $item text]
    if {[dict get $item status] eq "error" ||
        ![regexp {^([-+0-9.eE]+) % \(at most [-+0-9.eE]+\), ([-+0-9.eE]+) mV at (\S+)} $text -> share millivolts where]} {
      stop "$path, item $name is not understood: $text"
    }
    dict set drops $net [list $share $millivolts $where]
  }
  if {[dict size $drops] == 0} {
    stop "$path has no drop/NET item in its ir check"
  }
  return $drops
}

# Read the top's drop at each partition from its voltage file
# The sign-off run writes one voltage file a rail beside its report. Its supply is found from the worst item.
proc partition_drops {report net supply_volts instances} {
  set path [file join [file dirname $report] ir $net.voltage.csv]
  if {![file readable $path]} {
    return {}
  }
  set stream [open $path]
  gets $stream header
  set columns [lmap column [split $header ","] { string trim $column " \"" }]
  set name_column [lsearch -exact $columns Instance]
  set voltage_column [lsearch -exact $columns Voltage]
  if {$name_column < 0 || $voltage_column < 0} {
    close $stream
    stop "$path has no Instance or Voltage column"
  }
  set found [dict create]
  while {[gets $stream line] >= 0} {
    set fields [lmap field [split $line ","] { string trim $field " \"" }]
    set name [string map {\\ ""} [lindex $fields $name_column]]
    if {$name in $instances} {
      dict set found $name [expr {abs([lindex $fields $voltage_column] - $supply_volts)}]
    }
  }
  close $stream
  foreach instance $instances {
    if {![dict exists $found $instance]} {
      stop "$path gives no voltage at $instance"
    }
  }
  return $found
}

# Read one figure of a sign-off report
proc report_figure {path name} {
  if {![file readable $path]} {
    stop "cannot read $path"
  }
  set stream [open $path]
  set report [json::json2dict [read $stream]]
  close $stream
  if {![dict exists $report figures $name]} {
    stop "$path has no figure $name"
  }
  return [dict get $report figures $name]
}

# Add the levels rail by rail
# Each level keeps to its own share of the limit, and their sum to the whole.
set limit $::env(IR_LIMIT_PCT)
set top_share_limit $::env(IR_TOP_SHARE_PCT)
set partition_share_limit $::env(IR_PARTITION_SHARE_PCT)
set instances $::env(IR_PARTITIONS)
set top_report $::env(IR_TOP_REPORT)
set partition_report $::env(IR_PARTITION_REPORT)

# Make sure the top's analysis carries the partitions' current
# A partition's timing view has no power, so the top's drop at the partition pins means nothing unless its
# analysis loads each partition with the power of the partition's own run.
set partition_mw [report_figure $partition_report power_mw]
set macro_mw [report_figure $top_report macro_power_mw]
set needed [expr {[llength $instances] * $partition_mw}]
set text [format "the top's macro power %.2f mW holds the %d partitions at %.2f mW each (%.2f mW)" \
  $macro_mw [llength $instances] $partition_mw $needed]
if {$macro_mw >= 0.99 * $needed} {
  pass $text
} else {
  fail "$text is missing from the top's analysis"
}
set top [rail_drops $top_report]
set partition [rail_drops $partition_report]
puts "ir: top rails [dict keys $top], partition rails [dict keys $partition]"
if {[lsort [dict keys $top]] ne [lsort [dict keys $partition]]} {
  fail "the levels do not have the same rails"
}
dict for {net entry} $partition {
  if {![dict exists $top $net]} {
    continue
  }
  lassign $entry partition_share partition_millivolts partition_where
  lassign [dict get $top $net] top_share top_millivolts top_where
  puts [format "ir: %s, top worst %.3f%% (%.2f mV at %s), partition worst %.3f%% (%.2f mV at %s)" \
    $net $top_share $top_millivolts $top_where $partition_share $partition_millivolts $partition_where]
  if {$top_share <= 0} {
    stop "the top's drop on $net is $top_share%, from which no supply can be found"
  }
  foreach {level share share_limit} [list top $top_share $top_share_limit partition $partition_share $partition_share_limit] {
    set text [format "%s, the %s's worst drop %.3f%%, share %.1f%%" $net $level $share $share_limit]
    if {$share <= $share_limit} {
      pass $text
    } else {
      fail $text
    }
  }

  # Bound the top's drop at every feed point of the partitions
  # In a grid of resistors fed at fixed sources, the lowest voltage lies at a load, so no via point on a
  # partition's pins drops more than the top's worst load.
  set bound [expr {$top_share + $partition_share}]
  set text [format "%s, the top's worst drop bounds every feed point: %.3f%% plus %.3f%% inside is %.3f%%, limit %.1f%%" \
    $net $top_share $partition_share $bound $limit]
  if {$bound <= $limit} {
    pass $text
  } else {
    fail $text
  }

  # Take the top's drop at each partition, or its worst drop where no voltage file is kept
  # The ground rail sits at 0 V and the power rail at the analysis corner's supply.
  set supply $::env(IR_SUPPLY_VOLTS)
  set rail_volts [expr {[regexp -nocase {^(VSS|VGND|GND)} $net] ? 0.0 : $supply}]
  set at [partition_drops $top_report $net $rail_volts $instances]
  if {[dict size $at] == 0} {
    puts "ir: $net, no voltage file beside the top's report, so its worst drop stands for every partition"
    foreach instance $instances {
      dict set at $instance [expr {$top_millivolts / 1000.0}]
    }
  }
  dict for {instance volts} $at {
    set top_at [expr {100 * $volts / $supply}]
    set sum [expr {$top_at + $partition_share}]
    puts [format "ir: figure ir_sum_%s_%s %.3f %%" $net $instance $sum]
    set text [format "%s at %s, %.3f%% at the node that joins its feed points plus %.3f%% inside is %.3f%%, limit %.1f%%" \
      $net $instance $top_at $partition_share $sum $limit]
    if {$sum <= $limit} {
      pass $text
    } else {
      fail $text
    }
  }
}

# Give the verdict
if {$failures} {
  puts "ir: $failures sums over the limit"
  exit 1
}
puts "ir: every rail within $limit% through both levels"
