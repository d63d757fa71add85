# Repair on the routed layout

# Repair limits and timing on extracted wires
# Antenna repair after detailed routing adds diodes and repeaters to long nets, and a few of these then broke the
# slew limit once extracted. Every net is extracted exactly, and each repair of limits keeps a fifth in hand,
# since sign-off's extraction read some of these long nets up to 0.76 ns where this one saw them under 0.65 ns.
# The repair routes its changes and extracts again. Three rounds left a wire that the router had led round
# (942 um between buffers 270 um apart) at 1.31 ns of slew, so it gets six.
repair_routed_timing -rounds 6 -extract_args [list -ext_model_file $::env(ROUTED_REPAIR_RULES) -exact] -hold_margin 0.05 \
  -design_args [list -slew_margin 20 -cap_margin 20]
