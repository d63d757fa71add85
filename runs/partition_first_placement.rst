Match partition: first placement
================================

The match partition was synthesized at ``LANES`` = 2, floorplanned, swapped to scan flip-flops, placed and
stitched into four chains with ``make place``. Its placed timing at the slow corner meets the clock with about
1 ns to spare, so no RTL path needs attention before clock tree synthesis.

Floorplan
---------

The floorplan hook sizes the core from the synthesized cell area with every flip-flop counted at its scan
twin's size, at 60% and the plan's aspect of 520 over 600::

  floorplan: cells 127122 um2 synthesized, 145508 um2 with scan flip-flops
  floorplan: core 529.00 x 459.68 um at 59.8%, die 539.12 x 470.56 um
  scan: swapped 2939 flip-flops for scan flip-flops, 18386 um2 added
  pins: 676 on the north edge in 727 slots
  pins: 684 on the south edge in 727 slots

The die is smaller than the plan's 600 by 520 um, because the RTL synthesizes to about 13,800 cells where the
plan assumed about 21,000. The top's partition slots can either shrink to 540 by 471 um or keep their size, in
which case the partition starts at about 48%.

Placement and timing
--------------------

.. figure:: match_partition_placed.png

   The placed partition, north up. Registers are coloured by unit: template input green, window shifter
   yellow, match bits cyan and accumulators magenta. Other cells are grey.

==============================================  ===================
Figure                                          Value
==============================================  ===================
Synthesized cells (registers)                   13,796 (2,939)
Placed cell area, taps and buffers included     159,153 um2 (65%)
Placed utilization, cells alone                 63.8%
Worst setup slack, slow corner                  +1.027 ns
Total negative slack, slow corner               0 ns
Worst setup slack, fast corner                  +2.733 ns
Scan chains                                     734, 735, 735, 735
Global-route probe, met1 to met4                73% of tracks, 71 gcell edges over
Detailed-route probe                            938,800 um, 0 violations
==============================================  ===================

Timing is read with the committed ``func.sdc`` (uncertainty 0.27 ns, derates 0.95 and 1.05 on cells and nets),
ideal clocks, scan flip-flops and clock gates in place. The worst paths are::

  1.027  win_hits[290] -> u_window_shifter.g_lane[1].g_layer[4].window[16]   (input at 45%, shift by offset)
  1.570  u_window_shifter.g_lane[0].g_layer[0].window[30] -> u_match_array.match_bits[24]
  1.59   tpl_first -> u_template_input.port_first                            (input at 60%)
  2.01   u_match_accumulator.res_match[2] -> res_match[2]                      (output at 60%)

The match path runs through two ``or4_1`` cells of 1.2 and 1.7 ns at the slow corner, which is where repair
will find time if the clock tree takes more than expected. Hold is not meaningful before the tree; the removal
checks on ``core_rst_n`` read -0.07 ns with ideal clocks and a minimum input delay of zero.

The routing probe (``make route-probe``) routes the placed layout with the clock still ideal. It took 11 s and
left no violation, so the array's wire demand, which global routing puts at 73% of the met1 to met4 tracks, is
within reach of the router.

What failed
-----------

The first floorplan put partial blockages (50% density) under the pin edges. Detailed placement counted the
152 tap cells under them as faults and stopped::

  [ERROR DPL-0033] detailed placement checks failed during check placement.

Marking them soft as well placed the design, but the DEF then held a blockage that was both soft and partial,
which the DEF reader refuses (DEFPARS-6543). The keep-outs are now soft blockages two rows deep, which keep
logic out of the rows under the pins and leave them to port and repair buffers.

The first early sign-off on the placed DEF passed lock, placement (taps), exceptions and constrained, and
failed sdc only because the sign-off configuration gives no port entry for ``core_clk``'s driver, for the scan
ports in ``func`` and for any port in ``shift``. The SDC constrains all of them.

Not yet checked: clock tree, hold repair, routed timing with extracted parasitics, antennas and the power grid's
drop.
