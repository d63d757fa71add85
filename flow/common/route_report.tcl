# Overflow of the global routes that detailed routing takes

# Close an empty incremental route, verbose
# An incremental route prints its overflow only when it leaves some. Run verbose, it closes with the router's
# congestion table, which the flow check reads as the last route's figure.
log_cmd global_route -start_incremental
log_cmd global_route -end_incremental -verbose
