# Top repair on the routed layout

# Tighten the slew limit for the last repair
# Sign-off's extraction reads some long nets up to 9% slower than the router's own, which left six or seven pins
# up to 0.76 ns against the limit of 0.75 ns. This repair works to 0.65 ns.
set_max_transition 0.65 [current_design]

# Repair limits and timing on the extracted wires
source $::env(ROUTED_REPAIR)

# Route again the nets still over the slew limit
# After antenna repair the router can lead a net far round a crowded edge strip (1,692 um between buffers 250 um
# apart), and the repair above undoes its own fixes there. Routed alone, such a net takes the direct path.
set_max_transition 0.75 [current_design]
extract_parasitics -ext_model_file $::env(ROUTED_REPAIR_RULES)
write_spef $::env(RESULTS_DIR)/5_slew_check.spef
read_spef $::env(RESULTS_DIR)/5_slew_check.spef
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set block [ord::get_db_block]
set slow_nets {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  if {$net ne "NULL" && [lsearch -exact $slow_nets $net] < 0} {
    lappend slow_nets $net
  }
}
puts "route: [llength $slow_nets] nets over the slew limit are routed again"
if {[llength $slow_nets]} {
  global_route -start_incremental
  foreach net $slow_nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -droute_end_iter 10
}

# Trim the SRAM clock pins on the routed wires
source [file join [file dirname [info script]] clock_trim.tcl]

# Clock the flip-flops that cand_tready steers later
source [file join [file dirname [info script]] ready_skew.tcl]

# Give the SRAM pins that still break an antenna rule repeaters of their own
source [file join [file dirname [info script]] macro_antennas.tcl]
