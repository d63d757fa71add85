# Clock tree summary

# Measure each clock at its rising-edge register pins
# Latency is the mean of early and late arrival, as the port budgets count it, so the derates cancel.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set latencies {}
  set worst_slew 0.0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      continue
    }
    lappend latencies [expr {($early + $late) / 2}]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  if {![llength $latencies]} {
    continue
  }
  set sorted [lsort -real $latencies]
  set first [lindex $sorted 0]
  set last [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts [format "clock: %s %s mode, %s corner, %d registers, insertion %.3f min, %.3f mean, %.3f max ns, skew %.3f ns, worst clock pin slew %.0f ps" \
    $name $mode $corner [llength $latencies] $first $mean $last [expr {$last - $first}] [expr {1000 * $worst_slew}]]
}
report_clock_latency -digits 3
report_clock_skew -digits 3
