# Top global routing settings

source [file join $::env(PROJECT_ROOT) flow common tie_padding.tcl]

# Hold back a tenth of every layer's tracks
# The platform holds back a fifth. With that, the channels and edge strips showed about 400 tracks of overflow,
# while the detailed router finished the same layout without a violation in five passes.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.1

# Hold back nothing on met5
# A gcell of 6.9 um holds two met5 tracks, and a tenth held back rounds down to a whole track: the router's own
# table showed met5's resources 39% below its tracks, against 12 to 16% on met1 to met4, and five of the seven
# edges over at the whole route were met5 edges along the south spine's foot. Wires on met5 are few and long, with
# no pins to reach, so detailed routing needs no room held back there.
set_global_routing_layer_adjustment met5 0
puts "route: global routing holds back 10% of the tracks on met1 to met4 and none on met5"
