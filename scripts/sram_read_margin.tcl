# Port-1 read margin of the SRAMs

# Load the final top at the slow corner with its extracted wires
foreach library $::env(MARGIN_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LAYOUT_SPEF)

# Find the worst capture of each SRAM port's read data
# The read data leaves after the falling edge, so its slack is what the read could take longer before a capture
# register fails.
proc worst_from {pattern} {
  set worst ""
  foreach pin [get_pins -hierarchical $pattern] {
    foreach path [find_timing_paths -from $pin -path_delay max] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack [get_full_name $pin]]
      }
    }
  }
  if {$worst eq ""} {
    puts "margin: FAIL no timed path from $pattern"
    exit 1
  }
  return $worst
}

foreach {port pattern} {1 */dout1* 0 */dout0*} {
  lassign [worst_from $pattern] slack pin
  puts [format "margin: port-%s read, worst slack %.3f ns at the slow corner, from %s" $port $slack $pin]
}
report_checks -from [get_pins -hierarchical */dout1*] -path_delay max -digits 3
