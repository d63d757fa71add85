# Final layout limits by level

# Partition
# Supplies use met1 rails and met4 straps. The cell area is held to the placed layout's limit.
dict set limits match_partition supply_layers {met1 met4}
dict set limits match_partition regions {}

# Top
# Supplies add met5 straps over the partitions and SRAMs. Each cell region stays at or below 55% so that the
# dead-sector mask can be added later, and the plain channels between partitions are at most 40 um wide.
dict set limits lauderet supply_layers {met1 met4 met5}
dict set limits lauderet regions {north_spine central_gap south_spine}
dict set limits lauderet region_utilization 55.0
dict set limits lauderet channel_width 40.0
