# Partition settings that break the floorplan targets
# Signals may reach met5, which the top keeps for its own straps, and the core starts fuller than planned.

export DESIGN_NAME = match_partition
export PLATFORM = sky130hd
export CORNERS = slow fast
export CORE_UTILIZATION = 70
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
