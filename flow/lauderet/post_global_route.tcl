# Top antenna and slew repair on the global routes

source [file join $::env(PROJECT_ROOT) flow common antennas.tcl]

# Repair the slews that the antenna diodes broke
# The diodes load long nets that repair had left just inside the limit, and they came out of extraction at up to
# 1.23 ns against the limit of 0.75 ns.
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_after_repair.log

# Report the routes that detailed routing takes
source [file join $::env(PROJECT_ROOT) flow common route_report.tcl]
