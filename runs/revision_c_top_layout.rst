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
c11          c10 with the insertion aimed at 5.8 ns                              -0.470    +0.064   7 / 0
c12          c11 with repeaters at the SRAM pins that break an antenna rule      -0.470    +0.064   7 / 0
c13          c12 with nothing held back on met5 at global routing                -0.470    +0.064   3 / 1
c14          c13 with the partition row lined up with the router's cells         -0.528    +0.092   4 / 2
c15          c14 with the steered flip-flops clocked later on the routed layout  -0.528    +0.092   4 / 2
             (revision C's layout)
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

Sign-off of c11
---------------

c8, the best of the tries at 8.0 ns, failed sign-off on two counts that only a change to the floorplan or the route
could mend: 20 cells in the row beside an SRAM gap's removed part stood up to 21 um from a tap, because the taps
stand in a checkerboard and their neighbour row had gone, and the SRAM trim's ``clkbuf_1`` on ``u_mask_sram1``'s
``clk0`` drove its wire at 0.956 ns of slew in sign-off's extraction against 0.75 ns. c10 moves the taps of a
removed gap row into the kept row beside it and leaves the two smallest clock buffers out of the trim; its new
placement put the latest clock pin at 6.598 ns against the limit of 6.5 ns, and c11 aims the tree 0.15 ns earlier.

The SRAM clock trim kept at first the plan's 1.0 ns of read slack on each port (c1 to c6). No port-0 clock pin could
then move later: their reads kept 0.63 to 0.96 ns with the pins early, and flat timing measured 0.665 ns of skew
through both levels, the earliest pin ``u_mask_sram7``'s ``clk0`` at 5.675 ns. From c8 the trim keeps 0.3 ns.

c11's figures, from its flow and flat timing (``make check-flat``):

* setup at 8.0 ns: -0.470 ns at placement, +0.064 ns after the tree, -0.243 ns final in the flow's own timing and
  -0.069 ns in flat timing, all on ``cand_tready``; at 9.09 ns +1.021 ns flat;
* whole global route 7 gcell edges over, one or two tracks each, and none at the last route, against revision B's
  13 and 200; 0 router violations;
* 8 core scan chains of 1,244 or 1,245 flip-flops (spread 0.08%) and the APB chain of 91;
* insertion through both levels 5.800 to 6.385 ns at the slow corner, skew 0.585 ns.

Antenna repair at the SRAM pins (c12)
-------------------------------------

Sign-off of c11 failed its antenna check on one net: ``net3083``, from ``rebuffer3083`` in the row above the south
SRAM row to ``csb1`` of ``u_mask_sram6`` and ``u_mask_sram7``, ran 500 um along met5 over ``u_mask_sram7`` to
reach that macro's pin at its east edge. At ``u_mask_sram6``'s pin the met5 side-area ratio was 10051.6 against
3312.8. The router's repair found no row near the wire for a diode or a repeater (GRT-0243), and the SRAM's gate
area of 0.06 um2 leaves no room for a long wire.

The flow now ends the detailed route with ``flow/lauderet/macro_antennas.tcl``: it reads check_antennas's report,
gives each macro input pin of a net that still breaks a rule a ``buf_4`` (``sram_antbuf*``) in the row nearest the
pin, legalizes the new cells alone and routes only the wires at their pins again. On c12 the two repeaters stand
east of ``u_mask_sram7`` and above the gap beside ``u_mask_sram6``, check_antennas then counts no violation, and
flat timing gives c11's figures at both grades. c12 passed sign-off at 110 MHz (``lauderet``, 30 checks passed)
and was open at 125 MHz on the slack check alone: -0.114 ns on ``cand_tready`` into ``stored[2]``.

Global route and the partition row (c13, c14)
---------------------------------------------

The router's own table showed met5's resources 39% below its tracks, against 12 to 16% on met1 to met4: a gcell of
6.9 um holds two met5 tracks, and a tenth held back rounds down to a whole track. Five of c12's seven edges over
were met5 edges along the south spine's foot. c13 holds nothing back on met5 (``flow/lauderet/pre_global_route.tcl``):
the whole route ended 3 edges over and the last 1. The edges left lay in the cells that a macro edge cuts. The
router counts such a cell by its free part, and the partition row's bottom edge at 690.88 um left 0.88 um of its
cell free and its top edge 4.66 um; the north SRAMs' bottom edges leave 3.5 um. c14 moves the partition row to
682.72 um, the row step nearest its place at which both long edges leave at least 5.9 um free, with the hit and
candidate pins kept at revision B's places (``make check-pin-order`` passes). The whole route then ended 4 edges
over and the last 2, none at a macro's corner: three in the south spine above ``u_mask_sram5`` and one above the
gap west of it.

Neither change was made for timing, but each moved the route, and the flow's final setup at 8.0 ns came to
+0.006 ns (c13) and +0.022 ns (c14) against c12's -0.243 ns. Sign-off's slack at 8.0 ns, run alone on each
(``signoff run --only slack``), was -0.025 ns (c13, 24 endpoints) and -0.015 ns (c14, 3 endpoints), all on
``cand_tready`` into ``output_data`` and ``output_last``. Flat timing at 8.0 ns (``make check-flat GRADE=125``):

======  ========  ======  ===================  ==================  ==============================
try     setup     skew    insertion            ``cand_tready``     ``cand_tvalid`` output hold,
        (ns)      (ns)    (ns)                 against the         fast corner (ns)
                                               neighbour (ns)
======  ========  ======  ===================  ==================  ==============================
c12     -0.069    0.585   5.800 to 6.385       -0.209              +0.019
c13     -0.053    0.666   5.816 to 6.482       -0.122              +0.023
c14     -0.002    0.546   5.873 to 6.419       -0.141              -0.006
c15     +0.062    0.546   5.873 to 6.419       +0.042              +0.063
======  ========  ======  ===================  ==================  ==============================

c14 keeps the better skew and insertion, and its misses are those of ``cand_tready``'s flip-flops.

A later clock for the steered flip-flops (c15)
----------------------------------------------

The port's budget counts from the block's mean clock arrival, and the tree clocked the steered flip-flops of
``candidate_output`` earlier than that: in c14's sign-off path ``cand_tready`` left at 6.463 ns plus the 5.0 ns
outside, reached ``output_data[6]`` through 1.48 ns of port buffer, inverters and late select, and met a clock at
5.633 ns after the edge and a setup of 0.447 ns, the scan flip-flop's. The tries c3 to c5 clocked the steered
flip-flops later before the tree was built, and hold repair then put buffers on the port's net. c15 does it on the
routed layout, after the SRAM trim (``flow/lauderet/ready_skew.tcl``): each of the 7 leaf nets that clock the 51
flip-flops that ``cand_tready`` steers gets a ``clkbuf_8`` ahead of those flip-flops' clock pins, where the paths
that they launch keep 0.4 ns of setup slack and those that they capture 0.12 ns of hold slack in the route's own
timing, and only the new wires are routed. All 51 qualify. The buffer clocks them about 0.19 ns later at the slow
corner and 0.075 ns at the fast one, and the route's log gives each flip-flop's slacks before and after.

A ``clkbuf_2`` was tried first: it drove 13 flip-flops at 0.403 ns of clock-pin slew and clocked them 0.15 ns later
at the fast corner, where ``cand_tready``'s hold into ``data_valid[0]`` then missed by 7 ps in the flow's timing.
With ``clkbuf_8`` the worst clock-pin slew stays 0.169 ns and the flow's hold +0.017 ns.

Revision C's layout
-------------------

The committed flow is c15's. Its figures, which the release run of commit 1709a3c gave again on the same DEFs
(record Release 3.0):

* setup at 8.0 ns: -0.528 ns at placement, +0.092 ns after the tree, +0.062 ns final in the flow's own timing
  (``apb_bridge`` to ``register_block``), +0.062 ns in flat timing, and +0.015 ns at sign-off (``lauderet_c``, worst
  path ``u_sequencer``'s read address to the register block's reply); ``cand_tready`` against a neighbour clocked at 6.5 ns +0.042 ns;
* at 9.09 ns: +0.912 ns flat, +0.860 ns at sign-off (``lauderet``); hold +0.052 ns at sign-off at both grades,
  +0.047 ns flat at the fast corner;
* whole global route 4 gcell edges over and the last 2, one track each with free tracks, against revision B's 13 and
  200; 0 router violations, and none in sign-off's DRC;
* 8 core scan chains of 1,244 to 1,246 of the top's flip-flops (2,725 to 2,728 through both levels) and the APB
  chain of 91;
* insertion through both levels 5.873 to 6.419 ns at the slow corner, skew 0.546 ns; the latest pin is
  ``u_mask_sram6``'s ``clk0``, 0.135 ns after the latest register, where an earlier far buffer leaves the port's
  address and write data under the trim's 0.3 ns at 8.0 ns;
* SRAM reads at 8.0 ns: port 0 +0.367 ns at worst (``u_mask_sram1``), port 1 +0.992 ns (``u_mask_sram6``), from
  ``make sram-margin GRADE=125``;
* every logic cell within 150 um of a spare island (``make spares``).

The four edges left at c15's whole route sit beside the top's met4 supply straps in the south spine: three cross
the VDD strap at x 1014.3 um, and one lies between the VDD strap at 572.7 um and the VSS strap at 586.5 um. Each
strap drops a stack of vias to the met1 rails in every row (read from the placed database), and the stacks take
met2 and met3 tracks from the wires that cross the strap there. Fewer strap-to-rail joins in the spines would
free them, at some cost in drop; that was not tried.

What stays open: the global route's last few edges, which moved with every change to the floorplan and the route;
the skew, which the SRAM trim sets at ``u_mask_sram6``'s port 0; the earliest clock pin 27 ps below the 5.9 ns of
revision C's plan; the SRAM reads below 1.0 ns, on port 0 and by 8 ps on port 1 (row O4); and the flow's own final setup of +0.062 ns, under the
+0.13 ns that the plan asked of it (row M2); on the top's endpoints under 1.0 ns at 8.0 ns the flow reads at most
0.203 ns above sign-off (``u_template_bank.g_port[3].word[7]``, ``make timing-correlation``), so even that margin
would not cover every endpoint. Each change to the floorplan, the tree or the route moved these figures
by amounts comparable to the figures themselves.
