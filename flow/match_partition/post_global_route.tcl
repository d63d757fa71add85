# Partition antenna repair and final global route

source [file join $::env(PROJECT_ROOT) flow common antennas.tcl]
source [file join $::env(PROJECT_ROOT) flow common final_global_route.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log

# Report the routes that detailed routing takes
source [file join $::env(PROJECT_ROOT) flow common route_report.tcl]
