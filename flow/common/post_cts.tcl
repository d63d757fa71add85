# Timing repair behind the clock tree

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival, which is known only now.
set ::clock_tree_built 1
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup and hold at both corners
repair_timing_helper

# Legalize the repair cells
detailed_placement
check_placement -verbose
