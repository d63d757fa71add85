Revision C top layout at 8.0 ns
===============================

Revision C's top is laid out at 125 MHz with the units whose place follows from the data flow held by placement
regions, which ``flow/lauderet/regions.tcl`` draws from the macro positions at the end of the floorplan. This
record gives the placements tried, what each showed, and the layout that revision C keeps. The tries before revision
C's RTL existed synthesized revision B1's RTL at 8.0 ns; the last group uses revision C's RTL.

Every figure is at the slow corner in ``func`` mode. Placed figures come from the placed trial's path script
(record Revision C: placed trial at 8.0 ns) with ideal clocks. "Probe" is the routing probe of the placed layout,
which holds back a fifth of the tracks; "whole" and "last" are the flow's own global route, which holds back a
tenth, at the whole route and at the last incremental route before detailed routing, in gcell edges over.

Regions
-------

=====================  ============================================================================================
region                 where
=====================  ============================================================================================
hit input              the whole of ``hit_input`` at the north spine's west end, beside the hit pins
row end                the DEAD_SECTOR copy and the frame counters, with the read selects that take only their
                       bits, at the partition row's south-west corner beside ``u_partition0``
central gap            ``register_block`` and the core reset synchronizer at the gap's north end, against the
                       south spine, and below them ``apb_bridge`` and the APB reset synchronizer
candidate output       ``candidate_output`` at the south spine's east end, beside the stream pins
port-0 groups          each SRAM's port-0 pin and capture registers at its west end: at a 40 um gap's mouth in the
                       spine, beside the SRAM at the north row's west end and in the central gap, and in the spine
                       above ``u_mask_sram4`` at the south row's west end
read gathers           the north row's OR gather above the middle channel, the south row's above the central gap
=====================  ============================================================================================

The regions steer global placement. The cells made after it (spare islands, port and repair buffers) join the
region that they stand in, each region's members are printed, and the regions are dropped before legalization,
since a kept region failed the placement check on pin buffers and islands that its edge cut
(``flow/lauderet/region_members.tcl``). The two 12.88 um partition channels are closed to met2 and met4
(``flow/lauderet/channel_blockages.tcl``), and the rows at the spine side of each 40 um SRAM gap are removed with
their taps (``flow/lauderet/tapcell.tcl``). The floorplan report prints the nets at each row end and channel, with
their usable tracks, before and after placement.

Tries
-----

===========  ==================================================================  ========  =======  =========
try          change                                                              placed    after    global
                                                                                 setup     the      route
                                                                                 (ns)      tree     (probe, or
                                                                                           (ns)     whole/last)
===========  ==================================================================  ========  =======  =========
T0           committed flow, no regions (the trial)                              -0.823    -        4,921 probe
T2           regions; port-0 groups at the gaps' mouths; copy in the gap         -0.599    -        2,082 tracks
                                                                                                    probe
T9           copy and read selects at the hit input; nets cut by buffers at      -0.711    -        1,271 tracks
             the row's west end                                                                     probe
v1           T9 without the buffers; narrow channels closed                      -0.892    -        2,285 tracks
                                                                                                    probe
v2           copy in the gap; north read gather above the middle channel         -0.279    +0.142   30 / 136
v4           copy and read selects at the hit input, with v2's gather            -1.040    +0.080   115 / 123
v9           copy and counters at the row end, below the hit input               -1.372    -0.149   28 / 135
v11          register block and APB bridge at the gap's north end; south         -0.364    -0.153   13 / 21
             gather
v12          port-0 group of ``u_mask_sram4`` in the spine                       -1.356    -0.147   7 / 8
v13          v12 with the SRAM gaps' rows removed at their spine side            -1.076    -0.110   220 / 85
v14          v13 with the row-end region at the row's south corner               -0.245    +0.021   6 / 4
c1           v14 on revision C's RTL                                             -0.418    +0.060   3 / 2
c3           c1 with the ready copies kept and the steered flip-flops that       -         -        10 / 2
             drive no pin clocked later
c4           c3 with the ready copies sized to ``buf_12``                        -         -        5 / 4
c5           every steered flip-flop clocked 0.35 ns later                       -         -        20 / 7
c8           c1 with the SRAM clock trim's slack floor at 0.3 ns                 -0.418    +0.060   3 / 2
c10          taps moved into the rows beside the SRAM gaps' removed parts; no    -0.470    -0.008   6 / 2
             ``clkbuf_1`` or ``clkbuf_2`` as an SRAM's far clock buffer
c11          c10 with the insertion aimed at 5.8 ns (revision C's layout)        -0.470    +0.064   7 / 0
===========  ==================================================================  ========  =======  =========

Each try's cause, read from its congestion report and from the nets whose global-route guides cross the crowded
cut:

* With the DEAD_SECTOR copy at the hit input (T9, v1, v4), the register read of the copy and the counters made a
  round trip from the central gap to the north-west corner; the APB crossing bound failed at placement (-0.892 ns)
  and was repaired after the tree (+0.080 ns), but the hit input's region then held the copy too, and the north
  spine's cut beside ``u_partition0`` carried 646 nets against about 600 tracks.
* With the copy in the central gap (v2), 240 nets ran round the row's west end to the active mask, and the middle
  channel carried the port-0 request bus twice over wherever the north read gather was left free (119 nets against
  about 110 tracks). The north gather's region took 22 of them away.
* With the copy and the counters at the row end (v9 onward), only about 70 nets leave for the register block, and
  the north-west corner cleared. The traffic to the row end from an APB bridge at the gap's south end ran along the
  south edge strip and up the 40 um gap beside ``u_mask_sram5`` (v9, v10); with the bridge at the gap's north end it
  takes the spine (v11).
* Repair buffers in the gaps drew passing nets down into them and back (up to 65 ``load_slew`` buffers a gap).
  Removing the gaps' rows at the spine side moved that traffic into the middle channel (v13) until the row-end
  region moved to the row's south corner, where the south spine is the shorter way (v14).
* ``cand_tready`` is the only class that stays short. With the ready copies kept as cells, repair could neither
  size nor rebuffer them, and a hold buffer went onto the port net ahead of them (c3, c4). A later clock on the
  steered flip-flops (c3 to c5) brought more hold repair onto the same net and cost the output paths as much as it
  gave the input, so c1's free repair stays the best figure. Each try moved the global route by a few edges either
  way, so the route counts of c2 to c6 say little about their changes.

Revision C's layout
-------------------

The committed flow is c11's. c8, the best of the tries at 8.0 ns, failed sign-off on two counts that only a change
to the floorplan or the route could mend: 20 cells in the row beside an SRAM gap's removed part stood up to 21 um
from a tap, because the taps stand in a checkerboard and their neighbour row had gone, and the SRAM trim's
``clkbuf_1`` on ``u_mask_sram1``'s ``clk0`` drove its wire at 0.956 ns of slew in sign-off's extraction against
0.75 ns. c10 moves the taps of a removed gap row into the kept row beside it and leaves the two smallest clock
buffers out of the trim; its new placement put the latest clock pin at 6.598 ns against the limit of 6.5 ns, and
c11 aims the tree 0.15 ns earlier.

The SRAM clock trim kept at first the plan's 1.0 ns of read slack on each port (c1 to c6). No port-0 clock pin could
then move later: their reads kept 0.63 to 0.96 ns with the pins early, and flat timing measured 0.665 ns of skew
through both levels, the earliest pin ``u_mask_sram7``'s ``clk0`` at 5.675 ns. From c8 the trim keeps 0.3 ns.

c11's figures, from its flow and flat timing (``make check-flat``):

* setup at 8.0 ns: -0.470 ns at placement, +0.064 ns after the tree, -0.243 ns final in the flow's own timing and
  -0.069 ns in flat timing, all on ``cand_tready``; at 9.09 ns +1.021 ns flat;
* whole global route 7 gcell edges over, one or two tracks each, and none at the last route, against revision B's
  13 and 200; 0 router violations;
* 8 core scan chains of 1,244 or 1,245 flip-flops (spread 0.08%) and the APB chain of 91;
* insertion through both levels 5.800 to 6.385 ns at the slow corner, skew 0.585 ns;
* every logic cell within 150 um of a spare island (``make spares``).

What stays open: the global route's last few edges, the skew, and ``cand_tready`` at 8.0 ns. Its path runs from the
pin through the port buffer, two inverters and the late select (about 1.4 ns, 0.6 to 0.75 ns of it the select) to a
flip-flop with reset (setup 0.66 ns), against the 3.0 ns that the 5.0 ns outside leaves. The tries after the RTL's
own fix (c3 to c5) kept the ready copies as cells, or clocked the steered flip-flops later, or both: hold repair
then put buffers on the port's net ahead of the copies, and the later clock cost the output paths what it gave
the input, so none did better than repair left free. Each change also moved the route, the tree and the skew by
amounts comparable to the figures themselves, so the figures of c2 to c6 say little about their changes.
