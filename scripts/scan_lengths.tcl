# Expected scan chain lengths

set failures 0

# Count the flip-flops of each chain in a chain report
# Each line names the chain and one flip-flop. Lines that name a partition stand for its chains, which are
# counted from the partition's own report.
proc chain_counts {path} {
  upvar #0 apb_chains apb_chains apb_islands apb_islands
  if {![file readable $path]} {
    puts "scan: FAIL cannot read the chain report $path"
    exit 1
  }
  set counts [dict create]
  set stream [open $path]
  set number 0
  while {[gets $stream line] >= 0} {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^(\d+)\s+(\S+)} $line -> chain name]} {
      puts "scan: FAIL line $number of $path is not understood: $line"
      exit 1
    }
    set name [string map {\\ ""} $name]
    if {![string match u_partition* $name]} {
      dict incr counts $chain
    }
    if {[regexp {^u_apb_(bridge|reset)\.} $name] ||
        ([regexp {^spare_([0-9]+)_flop} $name -> island] && [dict exists $apb_islands $island])} {
      dict lappend apb_chains $chain $name
    }
  }
  close $stream
  return $counts
}

# Read the reports
# Words: the level, its chain report, the plusarg file to write, and for the top the partition's report and the
# spare islands' report, which gives the clock of each island's flip-flops.
lassign $argv level report plusargs partition_report spare_report
set apb_chains [dict create]
set apb_islands [dict create]
if {$level eq "lauderet"} {
  if {![file readable $spare_report]} {
    puts "scan: FAIL cannot read the spare islands' report '$spare_report'"
    exit 1
  }
  set stream [open $spare_report]
  while {[gets $stream line] >= 0} {
    if {![regexp {^island (\d+) at .* clock (\S+)$} $line -> island clock]} {
      puts "scan: FAIL $spare_report has a line that is not understood: $line"
      exit 1
    }
    if {$clock eq "apb_clk"} {
      dict set apb_islands $island 1
    }
  }
  close $stream
}
set counts [chain_counts $report]
set chains 4

# Add the partition chains to the top's
# Top chain k runs through chains 2(k mod 2) and 2(k mod 2) + 1 of partition k / 2.
if {$level eq "lauderet"} {
  set chains 9
  set partition [chain_counts $partition_report]
  for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {2 * ($chain % 2)}]
    foreach inner [list $first [expr {$first + 1}]] {
      if {![dict exists $partition $inner]} {
        puts "scan: FAIL the partition report has no chain $inner"
        exit 1
      }
      dict incr counts $chain [dict get $partition $inner]
    }
  }

  # Keep the apb_clk flip-flops alone in the last chain
  # Both clocks run together in the shift simulation, so only the report shows a chain that crosses domains.
  set apb_count [expr {[dict exists $apb_chains 8] ? [llength [dict get $apb_chains 8]] : 0}]
  set total [expr {[dict exists $counts 8] ? [dict get $counts 8] : 0}]
  set crossing [lsort -integer [dict keys [dict remove $apb_chains 8]]]
  if {$apb_count == $total && [llength $crossing] == 0} {
    puts "scan: chain 8 holds the $apb_count apb_clk flip-flops alone"
  } else {
    puts "scan: FAIL chain 8 holds $total flip-flops, $apb_count of them on apb_clk, and chains\
      [expr {[llength $crossing] ? [join $crossing {, }] : {none}}] hold apb_clk flip-flops too"
    incr failures
  }
}

# Write one plusarg a chain
set words {}
for {set chain 0} {$chain < $chains} {incr chain} {
  if {![dict exists $counts $chain]} {
    puts "scan: FAIL the chain report $report has no chain $chain"
    exit 1
  }
  lappend words "+length$chain=[dict get $counts $chain]"
}
if {[dict size $counts] != $chains} {
  puts "scan: FAIL the chain report $report lists [dict size $counts] chains, not $chains"
  exit 1
}
set stream [open $plusargs w]
puts $stream [join $words "\n"]
close $stream
puts "scan: expected lengths [join [lmap chain [lsort -integer [dict keys $counts]] { dict get $counts $chain }] {, }]"
exit [expr {$failures > 0}]
