# Layout timing at one corner

# Load the layout with this corner's cells and macro views
read_liberty $::env(CORNER_LIB)
foreach lib [expr {[info exists ::env(CORNER_MACRO_LIBS)] ? $::env(CORNER_MACRO_LIBS) : ""}] {
  read_liberty $lib
}
read_db $::env(LAYOUT_ODB)

# Read the constraints
# Behind a clock tree the port budgets count from the mean clock arrival, as in sign-off.
set ::clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
read_sdc $::env(LAYOUT_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Estimate or extract the wires
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set parasitics [expr {[info exists ::env(LAYOUT_PARASITICS)] ? $::env(LAYOUT_PARASITICS) : "placement"}]
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $parasitics
  write_spef $::env(LAYOUT_SPEF)
  read_spef $::env(LAYOUT_SPEF)
}

# Summarize setup and hold
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set corner $::env(CORNER)
puts [format "timing: %s mode, %s corner, setup worst %.3f ns, total %.3f ns, hold worst %.3f ns, total %.3f ns" \
  $mode $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::total_negative_slack -min]]

# Summarize the clock tree
# Latency is the mean of early and late arrival at each register clock pin, as the port budgets count it.
if {$::clock_tree_built} {
  source [file join [file dirname [info script]] clock_summary.tcl]
}

# Give the worst paths and the electrical limits
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
