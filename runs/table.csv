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
plan bands,lauderet,18766,placed,-0.837,-5.986,0.283 ideal clock,2114 tracks on 1733 gcell edges at global route,,414668,top_first_placement.rst
south spine 260,lauderet,18766,placed,-0.774,-4.137,0.358 ideal clock,1334 tracks on 709 gcell edges at global route,,414942,top_first_placement.rst
port-0 regions,lauderet,18766,placed,-0.816,-19.133,0.342 ideal clock,1254 tracks on 692 gcell edges at global route,,,top_first_placement.rst
candidate region,lauderet,18766,placed,-2.347,-28.332,0.328 ideal clock,,,,top_first_placement.rst
wider partition probe,lauderet,18766,placed,not timed,,,2169 tracks on 882 gcell edges at global route,,,top_first_placement.rst
routed partition views,lauderet,18870,placed,-0.945,-20.543,0.307 ideal clock,2189 tracks on 1157 gcell edges at global route,,415801,top_first_placement.rst
RTL fixes at placement,lauderet,18831,placed,0.188,0.000,0.354 ideal clock,,,424294,top_clock_tree_and_routing.rst
soft channel keep-outs,lauderet,18831,global route failed on congestion,0.286 after clock tree,0.000,0.006 fast after clock tree,3395 tracks at global route,,,top_clock_tree_and_routing.rst
no rows in channels,lauderet,18831,GDS,0.122,0.000,0.070 fast,559 tracks at global route,0 after detailed route,,top_clock_tree_and_routing.rst
middle channel 39.56 um,lauderet,18831,GDS,0.645,0.000,0.086 fast,168 tracks at global route,0 after detailed route,,top_clock_tree_and_routing.rst
antenna and slew repair,lauderet,18831,GDS and sign-off (OPEN: lvs and levels),0.398,0.000,0.090 fast,12 tracks at global route,0 router and 0 deck markers,439776,top_clock_tree_and_routing.rst
RTL freeze,match_partition,13745,signed off (SIGNOFF PASS),0.776,0.000,0.087,46 gcell edges at global route,0,165261,rtl_freeze_signoff.rst
RTL freeze,lauderet,18848,signed off (SIGNOFF PASS),0.373,0.000,0.104,12 gcell edges over derated capacity at global route,0,468083,rtl_freeze_signoff.rst
closure: edge feed and SRAM derates,match_partition,13745,signed off (SIGNOFF PASS),0.776,0.000,0.087,,0,165261,closure_signoff.rst
closure: met5 1.6 um fed at the ends,lauderet,18848,power and drop only (via4 at 100%),,,,,,,closure_signoff.rst
closure: met5 3.2 um and derates,lauderet,18855,sign-off FAIL (SRAM hold check derate),0.317,0.000,0.104,,0,458400,closure_signoff.rst
closure: six repair rounds,lauderet,18855,sign-off FAIL (slew 1.05 ns after a detour),,,,,0,,closure_signoff.rst
closure: detoured nets routed again,lauderet,18855,signed off (SIGNOFF PASS),0.375,0.000,0.106,31 gcell edges over free tracks at global route,0,452156,closure_signoff.rst
ECO gates of 16 on four taps,lauderet-eco,19527,routed (new sinks 6.50-6.76 ns),-1.072,,0.096 fast,,0,,eco_dead_sector_mask.rst
ECO gates of 8 and trial-routed taps,lauderet-eco,19527,routed (new sinks 6.21-6.37 ns),-0.931,,0.066 fast,,0,,eco_dead_sector_mask.rst
ECO hit input's reset copy,lauderet-eco,19527,"sign-off FAIL (slack, slew, clock range, frozen, cells added)",-1.160,-9.688,0.084,,0,472910,eco_dead_sector_mask.rst
"ECO fourth attempt: repeaters round the row, gates by their leaves",lauderet-eco,19527,sign-off FAIL on cells added alone (867 against 800),0.203,0.000,0.067,,0,469020,eco_dead_sector_mask.rst
ECO fourth attempt with the goal on cells added corrected,lauderet-eco,19527,signed off (SIGNOFF PASS),0.203,0.000,0.067,,0,469020,eco_dead_sector_mask.rst
release 1.1 run of 714d239,match_partition,13745,signed off (SIGNOFF PASS with the release bars),0.776,0.000,0.087,,0,165261,release_1_1.rst
release 1.1 run of 714d239,lauderet,18855,signed off (SIGNOFF PASS with the release bars),0.375,0.000,0.106,31 gcell edges over free tracks at global route,0,452156,release_1_1.rst
release 1.1 run of 714d239,lauderet-eco,19527,signed off (SIGNOFF PASS with the release bars),0.203,0.000,0.067,,0,469020,release_1_1.rst
release 1.2 run of d9df711,match_partition,13745,signed off (SIGNOFF PASS with the release bars),0.776,0.000,0.087,,0,165261,release_1_2.rst
release 1.2 run of d9df711,lauderet,18855,signed off (SIGNOFF PASS with the release bars),0.375,0.000,0.106,31 gcell edges over free tracks at global route,0,452156,release_1_2.rst
release 1.2 run of d9df711,lauderet-eco,19527,signed off (SIGNOFF PASS with the release bars),0.197,0.000,0.101,,0,469369,release_1_2.rst
revision B first layout,lauderet,,routed,,,,190 gcell edges over free tracks at global route,0,,revb_top_layout.rst
revision B edge strip keep-outs and SRAM near and far buffers,lauderet,,routed (skew 0.465 ns),,,,1 gcell edge,0,,revb_top_layout.rst
revision B spare islands threaded through the chains by place,lauderet,,global route failed on congestion,,,,,,,revb_top_layout.rst
revision B spare flip-flops at the chain ends,lauderet,,routed,,,,6 gcell edges,0,,revb_top_layout.rst
revision B trunk aimed at 5.8 ns (commit 4836b09),lauderet,,routed (skew 0.396 ns; flat setup -0.225 ns on SRAM read data),0.250,,0.100,13 gcell edges,0,,revb_top_layout.rst
revision B partition with spare islands (commit 70644d5),match_partition,13745,signed off (SIGNOFF PASS),1.004,0.000,0.077,,0,167598,revb_spare_cells.rst
revision B SRAM trim bounded by port slack (commit 70644d5),lauderet,19595,signed off (SIGNOFF PASS),0.009,0.000,0.086,13 gcell edges over free tracks at global route,0,500490,revb_top_layout.rst
release 2.0 run of e4ba8ba,match_partition,13745,signed off (SIGNOFF PASS with the release bars),1.004,0.000,0.077,92 gcell edges at the whole global route (not held),0,167598,release_2_0.rst
release 2.0 run of e4ba8ba,lauderet,19595,signed off (SIGNOFF PASS with the release bars),0.009,0.000,0.086,13 gcell edges at the whole global route; 200 after the incremental routes,0,500490,release_2_0.rst
revision B1 try 1: nor2 and inverter on the fit,lauderet,,patched and routed (flow timing),-0.686,-1.282,0.100,,,,revb1_metal_only.rst
revision B1 try 2: mux on the frame-start side and a21oi,lauderet,,patched and routed (flow timing),-0.008,-0.008,0.100,,,,revb1_metal_only.rst
revision B1 try 3: try 2 with a buffer after the a21oi,lauderet,19563,sign-off failed (routing and parasitics at a tap; setup +0.053 ns on the path),-0.122,,0.086,,,,revb1_metal_only.rst
revision B1 try 9: taps clear of vias and tie pieces routed anew,lauderet,19563,sign-off failed (DRC m1.2 and m2.2 at one tap),0.045,0.000,0.086,,3,,revb1_metal_only.rst
revision B1 try 10 (commit 112afda),lauderet,19563,signed off (SIGNOFF PASS lauderet-b1),0.009,0.000,0.086,0 in the scratch route,0,500490,revb1_metal_only.rst
revision C trial at 8.0 ns (B1's RTL),match_partition,13799,placed,0.441,0.000,0.064 ideal clock,,,163903,revision_c_trial.rst
revision C trial at 8.0 ns (B1's RTL),lauderet,20656,placed,-0.823,-28.544,0.326 ideal clock,4921 gcell edges in routing probe,0 in routing probe,3234424,revision_c_trial.rst
revision C trial at 8.0 ns with the central-gap region (B1's RTL),lauderet,20656,placed,0.045,0.000,,1293 gcell edges in routing probe,0 in routing probe,,revision_c_trial.rst
release 2.1 first run of 112afda,match_partition,,stopped: sign-off could not build the partition's bench (package not listed),,,,,,,release_2_1.rst
release 2.1 run of f3bd30f,match_partition,13745,signed off (SIGNOFF PASS with the release bars; DEF equal to release 2.0's),1.004,0.000,0.077,92 gcell edges at the whole global route (not held),0,167598,release_2_1.rst
release 2.1 run of f3bd30f,lauderet,19595,signed off (SIGNOFF PASS with the release bars; DEF equal to release 2.0's),0.009,0.000,0.086,13 gcell edges at the whole global route; 200 after the incremental routes,0,500490,release_2_1.rst
release 2.1 run of f3bd30f,lauderet-b1,19563,signed off (SIGNOFF PASS with the release bars; DEF that of revision B1 try 10),0.009,0.000,0.086,,0,500490,release_2_1.rst
revision C partition at 8.0 ns with revision B's settings,match_partition,13799,routed,,,,"65 gcell edges at the whole global route; 28, 4 and 42 at the incremental routes",0 router violations,,revision_c_partition.rst
revision C partition: up to 100 congestion passes and no repair on the routes,match_partition,13799,global route,,,,65 gcell edges at the whole global route; 65 at the last,,,revision_c_partition.rst
revision C partition: a tenth of the tracks held back,match_partition,13799,global route,,,,0 gcell edges at the whole global route; 3 and 1 at the incremental routes after repair,,,revision_c_partition.rst
revision C partition: every net routed again after repair and diodes (the partition of release 3.0),match_partition,13799,routed (flow timing at 8.0 ns),0.134,0.000,,0 gcell edges at the whole global route; 0 at the last,,,revision_c_partition.rst
revision C top try T2: regions; port-0 groups at the gaps' mouths; copy in the gap,lauderet,,placed,-0.599,,,2082 tracks in routing probe,,,revision_c_top_layout.rst
revision C top try T9: copy and read selects at the hit input; nets cut by buffers at the row's west end,lauderet,,placed,-0.711,,,1271 tracks in routing probe,,,revision_c_top_layout.rst
revision C top try v1: T9 without the buffers; narrow channels closed,lauderet,,placed,-0.892,,,2285 tracks in routing probe,,,revision_c_top_layout.rst
revision C top try v2: copy in the gap; north read gather above the middle channel,lauderet,,global route,0.142 after clock tree (-0.279 placed),,,30 gcell edges at the whole global route; 136 at the last,,,revision_c_top_layout.rst
"revision C top try v4: copy and read selects at the hit input, with v2's gather",lauderet,,global route,0.080 after clock tree (-1.040 placed),,,115 gcell edges at the whole global route; 123 at the last,,,revision_c_top_layout.rst
"revision C top try v9: copy and counters at the row end, below the hit input",lauderet,,global route,-0.149 after clock tree (-1.372 placed),,,28 gcell edges at the whole global route; 135 at the last,,,revision_c_top_layout.rst
revision C top try v11: register block and APB bridge at the gap's north end; south gather,lauderet,,global route,-0.153 after clock tree (-0.364 placed),,,13 gcell edges at the whole global route; 21 at the last,,,revision_c_top_layout.rst
revision C top try v12: port-0 group of u_mask_sram4 in the spine,lauderet,,global route,-0.147 after clock tree (-1.356 placed),,,7 gcell edges at the whole global route; 8 at the last,,,revision_c_top_layout.rst
revision C top try v13: v12 with the SRAM gaps' rows removed at their spine side,lauderet,,global route,-0.110 after clock tree (-1.076 placed),,,220 gcell edges at the whole global route; 85 at the last,,,revision_c_top_layout.rst
revision C top try v14: v13 with the row-end region at the row's south corner,lauderet,,global route,0.021 after clock tree (-0.245 placed),,,6 gcell edges at the whole global route; 4 at the last,,,revision_c_top_layout.rst
revision C top try c1: v14 on revision C's RTL,lauderet,,global route,0.060 after clock tree (-0.418 placed),,,3 gcell edges at the whole global route; 2 at the last,,,revision_c_top_layout.rst
revision C top try c3: c1 with the ready copies kept and the steered flip-flops that drive no pin clocked later,lauderet,,global route,,,,10 gcell edges at the whole global route; 2 at the last,,,revision_c_top_layout.rst
revision C top try c4: c3 with the ready copies sized to buf_12,lauderet,,global route,,,,5 gcell edges at the whole global route; 4 at the last,,,revision_c_top_layout.rst
revision C top try c5: every steered flip-flop clocked 0.35 ns later,lauderet,,global route,,,,20 gcell edges at the whole global route; 7 at the last,,,revision_c_top_layout.rst
revision C top try c8: c1 with the SRAM clock trim's slack floor at 0.3 ns,lauderet,,sign-off failed (cells up to 21 um from a tap; SRAM clock pin slew 0.956 ns),0.060 after clock tree (-0.418 placed),,,3 gcell edges at the whole global route; 2 at the last,,,revision_c_top_layout.rst
revision C top try c10: taps beside the SRAM gaps' removed rows; no clkbuf_1 or clkbuf_2 as an SRAM's far clock buffer,lauderet,,global route,-0.008 after clock tree (-0.470 placed),,,6 gcell edges at the whole global route; 2 at the last,,,revision_c_top_layout.rst
revision C top try c11: c10 with the insertion aimed at 5.8 ns,lauderet,,sign-off failed (antenna on net3083),-0.243 final (flow); -0.069 flat,,,7 gcell edges at the whole global route; 0 at the last,0 router violations,,revision_c_top_layout.rst
revision C top try c12: c11 with repeaters at the SRAM pins that break an antenna rule,lauderet,,signed off at 110 MHz (SIGNOFF PASS; 30 passed),1.021 flat,,,7 gcell edges at the whole global route; 0 at the last,0 router violations,,revision_c_top_layout.rst
revision C top try c12: c11 with repeaters at the SRAM pins that break an antenna rule,lauderet_c,,sign-off open at 125 MHz on the slack check alone,-0.114 (sign-off); -0.243 final (flow),,,7 gcell edges at the whole global route; 0 at the last,0 router violations,,revision_c_top_layout.rst
revision C top try c13: c12 with nothing held back on met5 at global routing,lauderet_c,,routed; sign-off slack check alone,-0.025 (sign-off; 24 endpoints); 0.006 final (flow); -0.053 flat,,,3 gcell edges at the whole global route; 1 at the last,,,revision_c_top_layout.rst
revision C top try c14: c13 with the partition row lined up with the router's cells,lauderet_c,,routed; sign-off slack check alone,-0.015 (sign-off; 3 endpoints); 0.022 final (flow); -0.002 flat,,,4 gcell edges at the whole global route; 2 at the last,,,revision_c_top_layout.rst
revision C top try c15: c14 with the steered flip-flops clocked later on the routed layout (revision C's layout),lauderet_c,21371,routed (flow timing; figures given again by the release 3.0 run),0.062 final (flow); 0.062 flat; 0.092 after clock tree,0.000,,4 gcell edges at the whole global route; 2 at the last,0,,revision_c_top_layout.rst
release 3.0 first run of 1276617 (outside the folder of the locked limits),lauderet,,stopped during the tops' sign-off (lock check not applicable),,,,,,,release_3_0.rst
release 3.0 run of 1709a3c,match_partition_c,13799,signed off (SIGNOFF PASS with the release bars; 29 passed),0.202,0.000,0.089,0 gcell edges at the whole global route; 0 at the last,0,168460,release_3_0.rst
release 3.0 run of 1709a3c,match_partition,13799,signed off (SIGNOFF PASS with the release bars; 29 passed),0.801,0.000,0.089,0 gcell edges at the whole global route; 0 at the last,0,168460,release_3_0.rst
release 3.0 run of 1709a3c,lauderet_c,21371,signed off (SIGNOFF PASS with the release bars; 31 passed),0.015,0.000,0.052,4 gcell edges at the whole global route; 2 at the last (listed in signoff/pending),0,518278,release_3_0.rst
release 3.0 run of 1709a3c,lauderet,21371,signed off (SIGNOFF PASS with the release bars; 31 passed),0.860,0.000,0.052,4 gcell edges at the whole global route; 2 at the last (listed in signoff/pending),0,518278,release_3_0.rst
