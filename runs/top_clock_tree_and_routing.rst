Top: clock tree, routing and first sign-off
===========================================

The top was synthesized again after the two RTL changes (``cand_tready`` choosing between prepared FIFO states,
and the port-0 read word registered once per SRAM row), then taken through placement, the clock tree, routing
and the GDS with ``make final LEVEL=lauderet``, and checked with the sign-off command. The partition was read
through its routed views (539.12 x 470.56 um, slow, fast and typical Liberty), taken from one routed build of
it and kept unchanged for every run below. Every figure of the clock is at the slow corner unless stated.

RTL changes
-----------

Synthesis gave 18,831 cells, 9,451 of them registers. The path from ``cand_tready`` now meets the clock at
placement, and no other path comes close::

  0.188 cand_tready -> u_candidate_output.stored[3]         (was -0.69 ns)
  0.354 hit_tdata[66] -> u_hit_input.input_data[66]

The registered read word took the read return out of the channels, but the channel between partitions 1 and 2
still overflowed (see Routing).

Scan chains
-----------

``flow/lauderet/scan_chains.tcl`` sorts the scan flip-flops by the clock port behind their clock pin. Chain 8
holds the 89 ``apb_clk`` flip-flops. The ``core_clk`` flip-flops are split into eight stripes from west to east,
and chain k runs up its stripe's part of the south spine to the scan pins of partition k/2, through partition
chains 2(k mod 2) and 2(k mod 2) + 1, and then up and back down through the flip-flops north of the partition
row. No chain ends on a synchronizer's first stage. The order is written to ``reports/.../scan_chains.txt``
of the flow.

=====  ==================  ================  =====
chain  top flip-flops      partition chains  total
=====  ==================  ================  =====
0      1,170               734 + 735         2,639
1      1,170               735 + 735         2,640
2      1,170               734 + 735         2,639
3      1,171               735 + 735         2,641
4      1,170               734 + 735         2,639
5      1,170               735 + 735         2,640
6      1,170               734 + 735         2,639
7      1,171               735 + 735         2,641
8      89 (``apb_clk``)    none              89
=====  ==================  ================  =====

The scan enable is buffered by repair into a tree of 948 buffers. ``make check-scan-top`` shifted a pattern
through every chain of the routed netlist, with the partitions' netlists in place::

  scan: chain 3 shifts 256 bits intact through 2641 flip-flops
  scan: chain 8 shifts 2808 bits intact through 89 flip-flops
  scan: PASS, 9 chains

Clock tree
----------

The tree builder reaches each partition's clock pin early by the partition's own insertion, which it reads from
the clock tree path arcs of the partition's Liberty (about 2.0 to 2.15 ns at the slow corner). The SRAM clock
pins are taken off the clock net before the tree is built, and afterwards each gets a ``clkbuf_16`` beside the
nearest ungated leaf buffer, driven from that leaf's input. A delay trunk at the root then brings the middle of
the spread through both levels to the figure of section Clock tree of the specification.

The tree alone reached the registers of both levels at about 3.6 ns, which left 2.3 to 2.6 ns for the trunk.
The last run placed four cells between the ``core_clk`` pin and the root of the tree (``clkbuf_2``,
``clkdlybuf4s18_2`` and two ``clkdlybuf4s50_2``, about 2.5 ns). They are common to every internal path, so only
the port paths see the delay. They cost 38 um2 and four cells switching at the clock rate.

Three ways of hanging the SRAM clock pins on the register tree were tried before:

================================================  ======================================================
SRAM clock pin on                                 result after the tree, placement estimates
================================================  ======================================================
copy of the nearest leaf, on the leaf's input,    a ``clkbuf_2`` above carried 0.13 pF at 1.1 ns slew,
copy placed beside the SRAM pin                   registers up to 4.6 ns, skew 1.1 ns
the nearest leaf's own output                     clock pin slew 280 ps at the typical corner
copy beside the SRAM pin, on an unused leaf       skew 0.72 ns, far leaves chosen
``clkbuf_16`` beside the nearest leaf             skew 0.31 ns, clock pin slew 94 ps (typical), kept
================================================  ======================================================

The routed and extracted figures of the last run are these::

  clock: slow corner, 9362 top registers 5.902 min 6.003 mean 6.412 max ns, SRAM clock pins 5.981 to 6.353 ns
  clock: slow corner, through both levels 5.902 to 6.412 ns, skew 0.510 ns
  clock: fast corner, through both levels 2.114 to 2.344 ns, skew 0.230 ns
  clock: typical corner, through both levels 3.222 to 3.532 ns, skew 0.311 ns

=============================================  ==============  ====================
Figure, through both levels                    target          last run (extracted)
=============================================  ==============  ====================
Insertion, slow corner                         5.9 to 6.5 ns   5.90 to 6.41 ns
Skew, slow corner                              0.5 ns          0.51 ns
Worst clock pin slew, typical corner           150 ps          118 ps
=============================================  ==============  ====================

The spread grows by about 0.2 ns from placement to extraction, mostly on the branches behind the port-0 clock
gates of the SRAMs, which run along the edge strips. The trunk target in the flow settings (6.0 ns for the
middle of the spread at placement) allows for that, and runs differed by up to 0.2 ns. A partition whose
registers lead the top's mean by over 0.07 ns gets one ``clkbuf_2`` at its pin. In the last run all four led by
0.075 to 0.119 ns and got one. ``repair_clock_tree``, tried after the SRAM buffers, changed nothing.

Routing
-------

With soft keep-outs in the 12.88 um channels, global routing failed on congestion with 3,395 tracks over, at 195%
in the channel between partitions 1 and 2: the router found 126 nets that had to cross the edge of the area from
(834.9, 807.3) to (1386.9, 1041.9) um, between ``u_partition1`` and ``u_partition2``, against 110 tracks across it.

The congestion report showed 81 nets running horizontally over the partitions for about 550 um each. Every one
joined two repair buffers that stood in the middle channel, so the buffers held the nets there and the router
led them round over the partitions on met5. The rows of the channels were removed, with their taps, so that
no cell can stand there. Of the 110 nets that then crossed the partition row, 87 crossed in the middle: the
port-0 address, write data and controls from the register block to the north SRAMs, and the registered north
read word coming back. The middle channel was then widened to 39.56 um. The east pair of partitions moves by
29 met4 tracks, one track short of a strap pitch, so its straps lie one track beside the top's grid. The other
two channels stay at 12.88 um. The short rows left at the ends of each channel, whose taps left cells over
15 um from a tap, were removed too.

The global router holds back 10% of every layer's tracks instead of the platform's 20%, because the detailed
router finished the layout of the second row below without a violation in five passes.

=====================================  ===================  ======================  ===============
Run                                    global route         detailed route          extracted WNS
=====================================  ===================  ======================  ===============
soft keep-outs in the channels         3,395 over, failed   not run                 not run
no rows in the channels                559 over             0 violations            +0.122 ns
10% held back                          187 over             0 violations            not extracted
middle channel 39.56 um                168 over             0 violations            +0.645 ns
no rows at the channel ends (last)     12 over              0 violations            +0.336 ns
=====================================  ===================  ======================  ===============

Overflow is counted against the derated capacity. In the last run no gcell edge is short of its free tracks,
and the incremental routes after repair ended with 33 tracks over.

Antennas and slew
-----------------

The first sign-off run failed five nets into partition pins (side-area ratio up to 760 on met3, against 400),
which the router's own check had passed. The partition's abstract ties each gate area to met4, where the gate
joins the pin inside, and the router counted it from there up. The run-time copy of the partition LEF now gives
the gate areas without a layer, and the router then repaired those nets.

The same run failed the slew of one long net at 0.88 ns against 0.75 ns. The diodes and repeaters that antenna
repair adds then broke the limit on 21 pins (up to 1.23 ns), and once those were repaired sign-off's extraction
still read six or seven pins at 0.756 to 0.762 ns, on long nets in the edge strips that the router's own
extraction put under 0.65 ns. The flow now repairs slew in four places:

* placement and global routing keep half the limit in hand (``SLEW_MARGIN`` of 50),
* a second repair follows the antenna repair on the global routes,
* the repair on the routed layout works to 0.65 ns,
* and it keeps a fifth of that in hand.

Each step was checked with sign-off's ``electrical`` and ``antenna`` groups on the routed layout::

  fail slew/func/ss_100C_1v60: 7 pins over; worst load_slew26658/A 0.7559 ns (at most 0.75)
  fail slew/func/ss_100C_1v60: 6 pins over; worst load_slew27612/A 0.7625 ns (at most 0.75)
  PASS  antenna      1 of 1 items passed, 64 s
  PASS  electrical   19 of 19 items passed, 153 s

The repair on the routed layout also pads hold to 0.05 ns at the slow-corner extraction, which added about 850
delay buffers.

Last run
--------

.. figure:: lauderet_routed.png

   The routed top, north up. Signal wires are shown, supply wires are not.

================================================  ===========  ===========  ===========
Figure                                            placed       clock tree   routed
================================================  ===========  ===========  ===========
Worst setup slack, slow corner (``func``)         +0.189 ns    +0.504 ns    +0.336 ns
Total negative slack, slow corner                 0            0            0
Worst hold slack, fast corner                     +0.075 ns    +0.016 ns    +0.096 ns
Worst hold slack, slow corner                     +0.354 ns    +0.270 ns    +0.373 ns
Worst setup slack, slow corner (``shift``)                                  +1.197 ns
================================================  ===========  ===========  ===========

``make check-final-layout-top`` found every floorplan target met on the final DEF (spines at 36.6% and 28.1%,
central gap 17.5%, channels 12.88, 39.56 and 12.88 um, pins on their edges, no wire above met5).

Placed and clock-tree figures use placement estimates, routed figures the extraction of each corner's rules.
Placed hold is with ideal clocks. Cells in the standard-cell rows came to 450,857 um2 at placement, 22% of the
rows (north spine 33.7%, south spine 27.5%, central gap 17.0%). On eight cores the stages took 16 s (synthesis),
10 s (floorplan), 14 s (placement), 16 s (clock tree), 47 s (routing), 7 s (final) and 13 s (GDS).

Sign-off
--------

The last layout was checked with ``signoff run signoff/lauderet.toml -j 8 --record``, with the vars pointed at
the partition views and GDS that the layout was built from. Every check passed but two, which stand in the
pending list because the partition's own sign-off has not judged that GDS::

  OPEN  lvs          11 of 12 items passed, 676 s
          error inside/match_partition: nothing shows that this macro is clean
  PASS  drc          3 of 3 items passed, 1408 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN lauderet (not signed off): 28 passed; open: lvs, levels

==============================================  ===================
Sign-off figure                                 value
==============================================  ===================
Setup slack, ``func``, slow corner              +0.398 ns
Hold slack, ``func``, fast corner               +0.090 ns
Setup slack, ``shift``, slow corner             +1.221 ns
Clock latency and skew, top registers           6.077 ns, 0.660 ns
Port register skew, ``core_clk``                0.274 ns (at most 0.5)
Clock pin slew, typical corner                  125 ps
Cell area, placed cells                         439,776 um2, 39,350
Power, of which SRAMs                           89.7 mW, 74.1 mW
Static IR drop                                  0.05%
==============================================  ===================

Sign-off measures latency and skew over the top's own registers by its own rule, and its skew reads above the
0.51 ns spread of nominal arrivals in the table of section Clock tree.

Two earlier runs on the first and second routed layouts had failed on the items that this record mends: the
unread ``apb_paddr[1:0]``, the crossings of the APB handshake, the partitions' scan inputs in the equivalence
checks, five antenna nets, slew, and one ``m4.7`` marker (a met4 hole of 0.135 um2 closed by routed wires and a
via, south of partition 0), which the later layout no longer has.

Flat timing
-----------

``make check-flat`` times both levels flat, with the partition's final netlist and SPEF at each instance, and
times the stream ports against neighbours clocked 6.5 ns late (scaled to 2.35 ns at the fast corner). Every
figure was met::

  flat: core_clk reaches 21136 clock pins (18 of them on SRAMs), insertion 5.902 to 6.412 ns, latest late arrival 6.732 ns
  flat: figure setup_func_slow 0.336 ns
  flat: figure hold_func_fast 0.096 ns
  flat: figure neighbour_ready_setup_slow 0.366 ns
  flat: figure neighbour_candidate_hold_fast 0.182 ns

The partition build that the check read was routed later than the one whose views and GDS the top was built
from, so its figures inside the partitions are close estimates of the top's own.

What was not checked
--------------------

The partition's views come from one routed build of it, and no run of the partition's own sign-off had judged
that GDS, so the top's LVS and the check of both levels can't pass yet.
