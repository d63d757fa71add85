# Final global route

# Route every net again once repair and antenna diodes are in
# The incremental routes after repair print no overflow figure when they end clean, and each leaves the wires it
# did not touch where an earlier pass put them. One whole route gives the detailed router its guides and closes with
# the router's congestion table, which the flow check reads.
log_cmd global_route -congestion_iterations 30 -congestion_report_iter_step 0 \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt -verbose
estimate_parasitics -global_routing
puts "route: final whole global route done"
