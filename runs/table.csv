run,level,netlist_cells,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
partial keep-outs,match_partition,13423,detailed placement failed (DPL-0033),,,,,,,partition_first_placement.rst
baseline,match_partition,13410,placed,1.009,0.000,-0.276 ideal clock,129 gcell edges at global route,0 in routing probe,158481,partition_placement_structure.rst
anchored array,match_partition,13410,placed,not timed,,,,,,partition_placement_structure.rst
input bands,match_partition,13410,placed,1.070,0.000,,,,158617,partition_placement_structure.rst
wider die at 48%,match_partition,13410,placed,not timed,,,global route: 34% of die over,,160301,partition_placement_structure.rst
wire price 0.5,match_partition,13122,placed,not timed,,,global route: 54% of die over,,163405,partition_placement_structure.rst
baseline,match_partition,13796,placed,1.027,0.000,-0.070 ideal clock,70 gcell edges at global route,0 in routing probe,159153,partition_first_placement.rst
stock tree,match_partition,13796,routed,0.261,0.000,0.107,30 gcell edges at global route,0,,partition_back_end.rst
scan input buffers,match_partition,13796,routed,0.284,0.000,0.097,,0,,partition_back_end.rst
cluster diameter 50 um,match_partition,13796,routed,0.320,0.000,0.109,,0,,partition_back_end.rst
estimates from extraction rules,match_partition,13796,routed,0.635,0.000,0.084,,0,,partition_back_end.rst
leaf slew aim 160 ps,match_partition,13796,routed,0.636,0.000,0.093,46 gcell edges at global route,0,169376,partition_back_end.rst
sign-off,match_partition,13796,signed off (SIGNOFF PASS),0.696,0.000,0.083,,0,165311,partition_signoff.rst
