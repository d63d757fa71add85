# Endpoint slacks of one timing engine

set engine $::env(CORRELATION_ENGINE)
set output $::env(CORRELATION_OUTPUT)

# Time the layout as the engine's own step does
# The flow's step extracts the final database and reads its SPEF. Flat timing reads both levels' netlists and SPEF.
# Each script ends with its own report, and the endpoints are read from the session it leaves.
switch $engine {
  flow {
    source flow/common/report_timing.tcl
  }
  flat {
    source scripts/flat_timing.tcl
  }
  default {
    puts "correlation: FAIL unknown engine '$engine'"
    exit 1
  }
}

# Write the worst path to every endpoint
# One line a path: engine, delay, check, group, endpoint, startpoint and the times of the path in ns.
proc nanoseconds {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}
proc path_fields {name delay end role endpoint} {
  list $name $delay $role [$end path_group_name] $endpoint [get_full_name [get_property $end startpoint]] \
    [nanoseconds [$end slack]] [nanoseconds [$end data_arrival_time]] [nanoseconds [$end data_required_time]] \
    [nanoseconds [$end target_clk_arrival]] [nanoseconds [$end crpr]] [nanoseconds [$end margin]]
}
proc write_endpoints {file name} {
  set handle [open $file w]
  set count 0
  foreach delay {max min} {
    foreach end [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $end endpoint]]
      puts $handle [join [path_fields $name $delay $end [$end check_role] $endpoint] \t]
      incr count
    }

    # Take the worst path through each port of a partition
    # The top's own timing ends at the partition's inputs, at the setup and hold arcs of its timing view, and the
    # partition's own timing ends at its outputs. A path cannot be selected through a module's pin, so it is
    # selected through the cells on the pin's net inside the partition. A port that meets no cell has no path.
    foreach instance [expr {[info exists ::env(FLAT_BLOCK_INSTANCES)] ? $::env(FLAT_BLOCK_INSTANCES) : ""}] {
      foreach {direction inside} {input input output output} {
        foreach pin [get_pins -quiet $instance/* -filter "direction == $direction"] {
          set inner [get_nets -quiet [get_full_name $pin]]
          set cells [expr {$inner eq "" ? "" : [get_pins -quiet -of_objects $inner -filter "direction == $inside"]}]
          if {$cells eq ""} {
            continue
          }
          set end [lindex [find_timing_paths -through $cells -path_delay $delay -group_path_count 1] 0]
          if {$end ne ""} {
            puts $handle [join [path_fields $name $delay $end through_$direction [get_full_name $pin]] \t]
            incr count
          }
        }
      }
    }
  }
  close $handle
  if {$count == 0} {
    puts "correlation: FAIL the $name session timed no endpoint"
    exit 1
  }
  puts "correlation: $name, $count endpoint paths written to $file"
}
write_endpoints $output $engine

# Give the reference pins of the port budgets, and sign-off's own
# The budgets count from the clock arrival at one register that at_mean_arrival chose when the constraints were
# read, so a session that chose another register times every port path from another clock edge.
set references {}
write_sdc [file rootname $output].sdc
set constraints [open [file rootname $output].sdc]
foreach line [split [read $constraints] "\n"] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    dict set references "$clock $pin" own
  }
}
close $constraints
if {[info exists ::env(CORRELATION_SIGNOFF_FACTS)] && $::env(CORRELATION_SIGNOFF_FACTS) ne ""} {
  set facts [open $::env(CORRELATION_SIGNOFF_FACTS)]
  foreach line [split [read $facts] "\n"] {
    lassign [split $line \t] kind clock pin
    if {$kind eq "reference"} {
      dict set references "$clock $pin" "sign-off's"
    }
  }
  close $facts
}
proc report_references {label references} {
  dict for {key owner} $references {
    lassign $key clock name
    set pins [get_pins -quiet $name]
    foreach instance [expr {[info exists ::env(FLAT_BLOCK_INSTANCES)] ? $::env(FLAT_BLOCK_INSTANCES) : ""}] {
      lappend pins {*}[get_pins -quiet $instance/$name]
    }
    if {$pins eq ""} {
      puts "correlation: FAIL $label has no reference pin $name"
      exit 1
    }
    foreach pin $pins {
      puts [format "correlation: %s, %s reference pin of %s, %s, clock arrival early %.4f late %.4f ns" $label $owner \
        $clock [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }
}
report_references $engine $references

# Time the same session again on sign-off's own extraction
# Only the parasitics change, so the difference to the first pass is the extraction's share.
if {[info exists ::env(CORRELATION_SIGNOFF_SPEF)] && $::env(CORRELATION_SIGNOFF_SPEF) ne ""} {
  if {![file readable $::env(CORRELATION_SIGNOFF_SPEF)]} {
    puts "correlation: FAIL cannot read $::env(CORRELATION_SIGNOFF_SPEF)"
    exit 1
  }
  read_spef $::env(CORRELATION_SIGNOFF_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation }
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  puts "correlation: read $::env(CORRELATION_SIGNOFF_SPEF), $unannotated drivers unannotated"
  write_endpoints $::env(CORRELATION_SIGNOFF_OUTPUT) ${engine}_signoff_rc
  report_references ${engine}_signoff_rc $references
}
