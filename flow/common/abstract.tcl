# Block abstract at one corner

# Load the layout with this corner's cells alone
# With several corners loaded, every view would take the slow corner's clock-to-output and hide hold at the top.
read_liberty $::env(CORNER_LIB)
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Extract the wires by this corner's rules
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CORNER_RULES)
write_spef $::env(ABSTRACT_DIR)/$::env(CORNER).spef
read_spef $::env(ABSTRACT_DIR)/$::env(CORNER).spef

# Write the timing view
# The clock port's source latency is left to the top, and the tree inside stays in every arc.
set design [[ord::get_db_block] getName]
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(ABSTRACT_DIR)/${design}_$::env(CORNER).lib
puts "abstract: wrote ${design}_$::env(CORNER).lib"

# Write the LEF once
if {![file exists $::env(ABSTRACT_DIR)/$design.lef]} {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$design.lef
  puts "abstract: wrote $design.lef"
}
