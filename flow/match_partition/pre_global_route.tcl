# Partition global routing settings

source [file join $::env(PROJECT_ROOT) flow common tie_padding.tcl]

# Hold back a tenth of every layer's tracks
# The platform holds back a fifth. With that, 65 gcell edges ended one track over, spread across the die, each
# with free physical tracks, while the detailed router finished without a violation.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1
puts "route: global routing holds back 10% of the tracks on every layer"
