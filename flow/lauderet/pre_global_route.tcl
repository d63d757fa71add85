# Top global routing settings

source [file join $::env(PROJECT_ROOT) flow common tie_padding.tcl]

# Hold back a tenth of every layer's tracks
# The platform holds back a fifth. With that, the channels and edge strips showed about 400 tracks of overflow,
# while the detailed router finished the same layout without a violation in five passes.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1
puts "route: global routing holds back 10% of the tracks on every layer"
