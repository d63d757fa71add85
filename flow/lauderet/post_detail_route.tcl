# Top repair on the routed layout

# Tighten the slew limit for the last repair
# Sign-off's extraction reads some long nets up to 9% slower than the router's own, which left six or seven pins
# up to 0.76 ns against the limit of 0.75 ns. This repair works to 0.65 ns.
set_max_transition 0.65 [current_design]

# Repair limits and timing on the extracted wires
source $::env(ROUTED_REPAIR)
