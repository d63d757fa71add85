# Routing probe of a placed layout

# Load the placed layout
read_liberty $::env(CORNER_LIB)
read_db $::env(LAYOUT_ODB)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.2

# Route globally, then in detail
# The clock is still ideal here, so its net is routed as a plain signal; the probe tells whether the placement
# routes at all and where it is crowded, not what the final wiring will be.
global_route -verbose -congestion_report_file $::env(PROBE_DIR)/congestion.rpt
detailed_route -output_drc $::env(PROBE_DIR)/drc.rpt -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
  -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1]
foreach category [[ord::get_db_block] getMarkerCategories] {
  puts "route: [$category getName] holds [$category getMarkerCount] markers"
}
