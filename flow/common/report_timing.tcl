# Placed timing at one corner

# Load the layout with this corner's cells
read_liberty $::env(CORNER_LIB)
read_db $::env(LAYOUT_ODB)
read_sdc $::env(LAYOUT_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

# Summarize setup and hold
set corner $::env(CORNER)
puts [format "timing: %s corner, setup worst %.3f ns, total %.3f ns, hold worst %.3f ns" $corner \
  [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Give the worst paths and the electrical limits
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 5 -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
