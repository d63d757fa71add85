# Hand-off views of the top

# Load the layout with this corner's cells and macro views alone
read_liberty $::env(CORNER_LIB)
foreach library $::env(CORNER_MACRO_LIBS) {
  read_liberty $library
}
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Extract the wires by this corner's rules
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CORNER_RULES)
write_spef $::env(HANDOFF_DIR)/$::env(DESIGN)_$::env(CORNER).spef
read_spef $::env(HANDOFF_DIR)/$::env(DESIGN)_$::env(CORNER).spef
puts "handoff: wrote $::env(DESIGN)_$::env(CORNER).spef"

# Write the timing view
# The clock port's source latency is left to the chip, and the tree inside stays in every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model $::env(HANDOFF_DIR)/$::env(DESIGN)_$::env(CORNER).lib
puts "handoff: wrote $::env(DESIGN)_$::env(CORNER).lib"

# Write the LEF once
if {![file exists $::env(HANDOFF_DIR)/$::env(DESIGN).lef]} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$::env(DESIGN).lef
  puts "handoff: wrote $::env(DESIGN).lef"
}
