# Core clock through both levels at one corner

source [file join [file dirname [info script]] clock_lookup.tcl]

# Load the layout with this corner's cells and macro views
read_liberty $::env(CORNER_LIB)
read_liberty $::env(SRAM_LIB)
read_liberty $::env(PARTITION_LIB)
read_db $::env(LAYOUT_ODB)
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

# Read the wires
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
if {[info exists ::env(LAYOUT_SPEF)] && $::env(LAYOUT_SPEF) ne ""} {
  read_spef $::env(LAYOUT_SPEF)
} else {
  estimate_parasitics -placement
}

# Print the arrivals at every sink
print_core_clock [core_clock_sinks $::env(PARTITION_LIB)] "$::env(CORNER) corner"
