# Block abstract at one corner

# Load the layout with this corner's cells alone
# With several corners loaded, every view would take the slow corner's clock-to-output and hide hold at the top.
read_liberty $::env(CORNER_LIB)
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Write the timing view, and the LEF once
set design [[ord::get_db_block] getName]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(ABSTRACT_DIR)/${design}_$::env(CORNER).lib
puts "abstract: wrote ${design}_$::env(CORNER).lib"
if {![file exists $::env(ABSTRACT_DIR)/$design.lef]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
  puts "abstract: wrote $design.lef"
}
