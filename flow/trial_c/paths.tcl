# Placed paths of one level

set level $::env(LEVEL)
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir

# Load the placed layout with the slow corner's cells and macro views
read_liberty $::env(CORNER_LIB)
foreach lib $::env(CORNER_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 0
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement
set period [get_property [get_clocks core_clk] period]
puts [format "paths: %s placed, core_clk %.2f ns, slow corner, wires estimated from placement, ideal clocks" \
  $level $period]

# Name the unit at one end of a path
# Registers are named by their RTL path, so the unit is the first part of the name. The template bank is split
# into its port-0 words, port-1 capture words and SRAMs, and a bus port loses its bit index.
proc unit {object} {
  set name [get_full_name $object]
  if {[string first / $name] < 0} {
    return [regsub {\[\d+\]$} $name {}]
  }
  set instance [string range $name 0 [expr {[string last / $name] - 1}]]
  if {[regexp {^u_template_bank\.(?:g_lane1\.)?(u_\w+_sram\d?)\.} $instance -> sram]} {
    return $sram
  }
  if {[regexp {^u_template_bank\.(\w+)} $instance -> part]} {
    return u_template_bank.$part
  }
  return [lindex [split $instance .] 0]
}

# Describe a path end in one line
proc describe {end} {
  format "%8.3f  %s -> %s" [get_property $end slack] [get_full_name [get_property $end startpoint]] \
    [get_full_name [get_property $end endpoint]]
}

# Sort objects by name
proc by_name {objects} {
  lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} $objects
}

# Write lines to a report and to the log
proc tell {handle text} {
  puts $handle $text
  puts "paths: $text"
}

# List the worst 20 endpoints of each path group
set groups_file [open $report_dir/groups.txt w]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  set ends [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack]
  if {[llength $ends] == 0} {
    continue
  }
  set failing [find_timing_paths -path_group [list $group] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total [tcl::mathop::+ 0.0 {*}[lmap end $failing { get_property $end slack }]]
  tell $groups_file [format "group %s: worst %.3f ns, %d endpoints failing, total %.3f ns" $group \
    [get_property [lindex $ends 0] slack] [llength $failing] $total]
  foreach end $ends {
    puts $groups_file [describe $end]
  }
}
close $groups_file
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
}
set handle [open $report_dir/groups_full.txt w]
puts $handle $text
close $handle

# Sort every failing endpoint into a class by the units at its two ends
set failing [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set classes [dict create]
foreach end $failing {
  set class "[unit [get_property $end startpoint]] -> [unit [get_property $end endpoint]]"
  set slack [get_property $end slack]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack 0.0 [describe $end]]
  }
  lassign [dict get $classes $class] count worst total first
  dict set classes $class [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}] $first]
}
set handle [open $report_dir/classes.txt w]
tell $handle [format "%d endpoints failing in %d classes" [llength $failing] [dict size $classes]]
set ranked [lsort -real -index 1 [lmap {class value} $classes { list $class [lindex $value 1] }]]
foreach entry $ranked {
  lassign [dict get $classes [lindex $entry 0]] count worst total first
  tell $handle [format "class %s: %d endpoints, worst %.3f ns, total %.3f ns" [lindex $entry 0] $count $worst $total]
  puts $handle "  worst: $first"
}
close $handle

# Give the worst endpoints of the units that report nothing failing
# These are the closest paths outside the failing classes, so that a unit with little margin is seen too.
set handle [open $report_dir/units.txt w]
set seen [dict create]
foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_min 0 \
  -slack_max 2.0 -sort_by_slack] {
  set class "[unit [get_property $end startpoint]] -> [unit [get_property $end endpoint]]"
  if {[dict exists $classes $class] || [dict exists $seen $class]} {
    continue
  }
  dict set seen $class 1
  tell $handle [format "margin %s: %s" $class [string trim [describe $end]]]
}
close $handle

# Read every SRAM's port-0 and port-1 data
# Read data leave on the falling edge. The read time is the SRAM view's arc with the constraints' derate, so
# every figure here rests on the typical view and is an estimate.
set srams [get_cells -quiet -hierarchical -filter "ref_name =~ sky130_sram*" *]
if {[llength $srams]} {
  set handle [open $report_dir/sram_reads.txt w]
  foreach sram [by_name $srams] {
    regexp {(u_\w+_sram\d?)} [get_full_name $sram] -> name
    foreach port {0 1} {
      set pins [get_pins -of_objects $sram -filter "name =~ dout$port*"]
      set end [lindex [find_timing_paths -through $pins -path_delay max -sort_by_slack] 0]
      set points [get_property $end points]
      set leave [get_property [lindex $points 0] arrival]
      set arrive [get_property [lindex $points end] arrival]
      set cells [llength [lsearch -all [lmap point [lrange $points 1 end] \
        { get_property [get_property $point pin] direction }] output]]
      set slacks [lmap pin $pins { get_property $pin slack_max }]
      set short [llength [lmap slack $slacks { if {$slack < 1.0} { set slack } else continue }]]
      set failing_bits [llength [lmap slack $slacks { if {$slack < 0} { set slack } else continue }]]
      tell $handle [format "sram %s port %d: worst %.3f ns to %s, read %.3f ns, then %d cells and wire %.3f ns,\
        required %.3f ns; %d of %d bits under 1.0 ns, %d failing" $name $port [get_property $end slack] \
        [get_full_name [get_property $end endpoint]] [expr {$leave - $period / 2}] $cells [expr {$arrive - $leave}] \
        [get_property $end required] $short [llength $pins] $failing_bits]
      with_output_to_variable text {
        report_checks -through $pins -path_delay max -fields {slew cap fanout} -digits 3
      }
      puts $handle $text
    }
  }
  close $handle
}

# Read the paths into and out of each partition
# The partition's timing view holds its port registers' setup and clock to output, so these are the broadcast,
# window and result paths of the top.
set partitions [get_cells -quiet -hierarchical -filter "ref_name == match_partition" *]
if {[llength $partitions]} {
  set handle [open $report_dir/partitions.txt w]
  foreach partition [by_name $partitions] {
    foreach {name direction filter} {
      template -to "direction == input && name =~ tpl_*"
      window -to "direction == input && name =~ win_hits*"
      reset -to "direction == input && name == core_rst_n"
      results -through "direction == output && name =~ res_*"
    } {
      set pins [get_pins -of_objects $partition -filter $filter]
      set end [lindex [find_timing_paths $direction $pins -path_delay max -sort_by_slack] 0]
      if {$end eq ""} {
        puts "paths: FAIL no $name path at [get_full_name $partition]"
        exit 1
      }
      tell $handle [format "partition %s %s: %s" [get_full_name $partition] $name [string trim [describe $end]]]
    }
  }
  close $handle
}

# Read the merge and seam-join paths
set units {}
foreach name {u_merge0 u_merge1 u_merge2 u_merge3 u_seam_join} {
  set cells [get_cells -quiet $name.*]
  if {[llength $cells]} {
    lappend units $name $cells
  }
}
if {[llength $units]} {
  set handle [open $report_dir/merge.txt w]
  foreach {name from to} {
    "run registers to group registers" u_seam_join.run_* u_merge*.group_*
    "match bits to quadrant counts" u_merge*.match_bits* u_seam_join.quadrant_runs*
    "group registers to slice minimum" u_merge*.group_* u_merge*.best_*
    "slice minimum to seam join" u_merge*.best_* u_seam_join.*
  } {
    set end [lindex [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max -sort_by_slack] 0]
    tell $handle [format "merge %s: %s" $name [string trim [describe $end]]]
  }
  foreach {name cells} $units {
    foreach {direction side} {-to into -from out_of} {
      set ends [find_timing_paths $direction $cells -path_delay max -group_path_count 5 -endpoint_path_count 1 \
        -sort_by_slack]
      tell $handle [format "%s %s: %s" [string map {_ " "} $side] $name [string trim [describe [lindex $ends 0]]]]
      foreach end [lrange $ends 1 end] {
        puts $handle "  [describe $end]"
      }
    }
  }
  close $handle
}

# Time the partition's endpoints that revision B left within the period difference
# Revision B's sign-off slack of every setup endpoint at the slow corner is read from its report. An endpoint with
# less slack there than the difference between the two periods is read again here.
if {$level eq "match_partition"} {
  set revb_period $::env(REVB_PERIOD)
  set limit [expr {$revb_period - $::env(TRIAL_PERIOD)}]
  set source [open $::env(REVB_SLACKS)]
  set listed {}
  while {[gets $source line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "slack" && [lindex $fields 1] eq "max" && [lindex $fields 2] in {setup "output setup"}
        && [lindex $fields 4] < $limit} {
      lappend listed [list [lindex $fields 4] [lindex $fields 5] [lindex $fields 6]]
    }
  }
  close $source
  if {[llength $listed] == 0} {
    puts "paths: FAIL no endpoint under $limit ns in $::env(REVB_SLACKS)"
    exit 1
  }
  set handle [open $report_dir/revb_endpoints.txt w]
  tell $handle [format "%d endpoints had less than %.2f ns at %.2f ns in revision B's sign-off" [llength $listed] \
    $limit $revb_period]
  foreach entry [lsort -real -index 0 $listed] {
    lassign $entry before pin start
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports -quiet $pin]
    }
    if {$object eq ""} {
      puts "paths: FAIL endpoint $pin is not in the placed layout"
      exit 1
    }
    set end [lindex [find_timing_paths -to $object -path_delay max -sort_by_slack] 0]
    tell $handle [format "endpoint %s: %.3f ns at %.2f ns from %s, %.3f ns at %.2f ns from %s" $pin $before \
      $revb_period $start [get_property $end slack] $period [get_full_name [get_property $end startpoint]]]
  }
  close $handle
}

# Time the stream ports against the neighbours' clock
# The receiver and the trigger are clocked 6.5 ns after the clock source, and the block's own registers follow its
# tree. The tree is not built here, so its planned insertion is put on the ideal clock: once its mean, and once
# its range, where a setup check captures at the early end and launches at the late one. The port delays move from
# the core clock onto a virtual clock whose source latency is the neighbours'.
if {[info exists ::env(NEIGHBOUR_LATENCY_NS)] && $::env(NEIGHBOUR_LATENCY_NS) ne ""} {
  set hit_inputs [get_ports {hit_tvalid hit_tlast hit_tdata[*]}]
  set ready_input [get_ports cand_tready]
  set candidate_outputs [get_ports {cand_tvalid cand_tlast cand_tdata[*]}]
  create_clock -name neighbour_clk -period $period
  set_clock_latency -source $::env(NEIGHBOUR_LATENCY_NS) [get_clocks neighbour_clk]
  set_clock_uncertainty -setup 0.27 [get_clocks neighbour_clk]
  set_clock_uncertainty -hold 0.05 [get_clocks neighbour_clk]
  unset_input_delay -clock core_clk [concat $hit_inputs $ready_input]
  unset_output_delay -clock core_clk $candidate_outputs
  set_input_delay -clock neighbour_clk -max 3.6 $hit_inputs
  set_input_delay -clock neighbour_clk -min 0.0 $hit_inputs
  set_input_delay -clock neighbour_clk -max 5.0 $ready_input
  set_input_delay -clock neighbour_clk -min 0.0 $ready_input
  set_output_delay -clock neighbour_clk -max 5.0 $candidate_outputs
  set_output_delay -clock neighbour_clk -min 0.0 $candidate_outputs
  set handle [open $report_dir/neighbour.txt w]
  lassign $::env(INSERTION_NS) early mean late
  foreach {case latency} [list "mean $mean" [list $mean $mean] "range $early to $late" [list $early $late]] {
    set_clock_latency -min [lindex $latency 0] [get_clocks core_clk]
    set_clock_latency -max [lindex $latency 1] [get_clocks core_clk]
    foreach {name direction ports} [list hit -from $hit_inputs ready -from $ready_input candidate -to $candidate_outputs] {
      foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths $direction $ports -path_delay $delay -group_path_count 10 -endpoint_path_count 1 \
          -sort_by_slack]
        tell $handle [format "neighbour %s, insertion %s ns: %s %s" $name $case $check \
          [string trim [describe [lindex $ends 0]]]]
        if {$check eq "setup"} {
          foreach end [lrange $ends 1 end] {
            puts $handle "  [describe $end]"
          }
        }
      }
    }
    foreach {direction ports} [list -from $hit_inputs -from $ready_input -to $candidate_outputs] {
      with_output_to_variable text {
        report_checks -path_delay max $direction $ports -fields {slew cap fanout} -digits 3
      }
      puts $handle "Insertion $case ns\n$text"
    }
  }
  close $handle
}
puts "paths: reports in $report_dir"
