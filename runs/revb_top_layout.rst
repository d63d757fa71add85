====================================
Revision B top layout and clock tree
====================================

Revision B lays the top out afresh from its own netlist, with the dead-sector mask in the RTL and the spare-cell
islands, against the targets of the specification's section Clock tree: every flip-flop and SRAM clock pin within
6.5 ns through both levels at the slow corner, skew at most 0.5 ns, spine cuts under 60% of tracks, no
global-route overflow and a clean detailed route.
Every run below used 4 threads, so that each repeats exactly.
Skew and insertion come from ``make clock-arrivals`` (the flat timing script on both levels' extracted wires at the
slow corner), overflow from the end of the whole global route, and slack from the flow's own timing of
the final layout.

Edge strips
===========

The first layout of revision B placed as the frozen top did.
Its whole global route ended with 199 tracks over on 190 gcell edges, none short of physical tracks, every one
horizontal and every one in the 31 to 33 um edge strips along the SRAM rows' outer edges, most of them over the
meta SRAM, where the read returns of the west and east SRAMs meet; the router gave the tightest area as (1587.0,
1766.4) to (1614.6, 1800.0) um, at 117% of what detailed routing can fill.

The strips held about 1,700 cells each: the port-0 registers of every SRAM, 614 timing-repair buffers and 390
electrical-repair buffers in the north strip alone, on the write data and read returns that ran along the strip.
Soft keep-outs over the strips, along each SRAM row's span, keep logic out and let only buffers and repair cells
in, so the port-0 registers sit in the spines and only the pin wiring enters the strips.
The overflow fell to 1 to 18 edges over the runs of the next section.

SRAM clock pins
===============

With no registers left in the strips, the nearest leaf of the register tree lies in the spine for the pins on a
row's outer side, up to 1 mm of wire away.
The runs below are in order; each kept the keep-outs.

=====================================================================  ========  ===========  =============
SRAM clock pins                                                        overflow  skew (ns)    insertion (ns)
=====================================================================  ========  ===========  =============
first layout, nearest leaf's input, no keep-outs                       190       0.565        5.824 to 6.388
nearest leaf's input                                                   6         0.850        5.595 to 6.445
left to the tree builder with the registers                            5         0.566        5.824 to 6.390
input of the four nearest leaves, by estimated arrival                 18        0.482        5.730 to 6.212
the nets one buffer above them too, less the delay they add            2         0.472        5.827 to 6.299
the same with double spacing on the SRAM clock wires                   4         0.557        5.899 to 6.456
one buffer at the pin instead of at the tap                            not kept  0.979        5.589 to 6.568
taps chosen again on the routed layout                                 not kept  0.837        5.863 to 6.699
the tool's own evening of the routed tree                              not kept  0.590        5.898 to 6.488
near and far buffer, far buffer sized on the routed layout             1         0.465        5.910 to 6.376
the same from nets up to three buffers up, aimed 0.3 ns early          2         0.338        6.060 to 6.398
=====================================================================  ========  ===========  =============

The nearest leaf alone put a pin up to 0.6 ns late: two SRAM buffers on the input of a leaf behind a ``buf_1``
drove that net at a slew of 0.70 ns.
The placed estimate missed the long SRAM clock wires by 0.06 to 0.29 ns once routed, against 0.08 ns for the
registers, because the wires run up to 0.57 mm on met2 and met4 through the 40 um gaps beside the port-0 nets, and
antenna repair put diodes and loads on them.
Choosing the taps again after routing moved other pins, since several buffers then shared one net, and did not
converge.

The kept scheme gives each SRAM pin a near buffer (``clkbuf_8``) just outside the SRAM edge, which keeps the edge
at the pin sharp, and a far buffer (``clkbuf_16``) on a tree net, chosen among the inputs of the four nearest
leaves and the nets up to three buffers above them by the estimated arrival, aimed 0.3 ns ahead of the registers'
mean, with the delay that the buffer adds to the net's other loads counted against it.
On the routed layout each far buffer is sized, among the clock buffers and two clock delay cells, to bring its pin
nearest the middle of the registers' range; the timer on the extracted wires tells each size's result, because the
buffer keeps its place and its wires.
In the last run every SRAM pin came out early (5.79 to 6.09 ns) and the trim brought all 18 into the registers'
range (6.09 to 6.31 ns against 6.06 to 6.39 ns).

Spare cells
===========

Adding the islands to that layout first made global routing fail on congestion: 11% of the die asked for more
than detailed routing can fill, up to 162% near (1297.2, 1131.6) um.

Placement repair found 6,989 slew violations against 5,828 without the islands, and the north spine's cuts rose to
55 to 77% of their tracks.
The same layout with islands that held no flip-flops routed with 6 edges over, and without islands with 5.
The stitcher had threaded the 288 spare flip-flops through the chains by place, so the islands in the edge strips
and SRAM gaps changed the order of every chain and lengthened its links by about a fifth (chain 0 from 14,770 to
22,131 um).
The spares now join the end of their stripe's chain, nearest first, and the design's own chain order stays as it
was: the global route ended with 6 edges over and the detailed route was clean.

Two tries that placed the mask's registers in a region beside the hit input made the global route fail too (up to
567% at the region's corner), and are not kept.

Final run
=========

Two more changes closed the clock with the spares in.
The spares' 288 flip-flops ran the routed spread 0.3 ns later than the placed estimate, and the latest pin reached
6.572 ns, so the trunk now aims the middle of the placed spread at 5.8 ns instead of 6.0 ns.
A partition's clock buffer is chosen by the spread of the registers alone, or left out: chosen by a spread that held
the SRAM pins, which are aimed early on purpose, two partitions that led the top by only 0.05 ns got a buffer and
came late.
Resizing the partitions' buffers on the routed layout as well, like the SRAM pins' far buffers, left shorts that
the router did not clear, and is not kept.

The layout of commit 4836b09 gives:

==========================================  ======================  ======================
figure                                      revision B              first layout
==========================================  ======================  ======================
insertion through both levels, slow         5.852 to 6.247 ns       5.824 to 6.388 ns
skew through both levels, slow              0.396 ns                0.565 ns
setup, flow's own timing, slow              +0.250 ns               +0.250 ns
hold, flow's own timing, fast               +0.100 ns               +0.111 ns
whole global route, overflow                13 gcell edges          190 gcell edges
detailed route                              0 violations            0 violations
spare islands, top                          145 (2,320 cells)       none
==========================================  ======================  ======================

SRAM read data
==============

Flat timing of that layout with the SRAM views failed setup by 0.225 ns at the slow corner: the trim had moved
the south SRAMs' port-0 clocks up to 0.5 ns later, and their read data, which leave on the falling edge, then
reached the port-0 registers late.
The flow's own reports read the cell library alone and did not time those paths, which is why its setup figure
above stayed at +0.250 ns; they now read the SRAM and partition views as well.
The trim of commit 70644d5 moves each SRAM pin only as far as its port's data keep 0.1 ns of setup slack, and the
layout it gives is the one signed off:

==========================================  ======================
figure                                      commit 70644d5
==========================================  ======================
insertion through both levels, slow         5.749 to 6.247 ns
insertion through both levels, fast         2.052 to 2.230 ns
skew through both levels, slow              0.498 ns
setup, flat across both levels, slow        +0.110 ns (SRAM 7's read data)
hold, flat across both levels, fast         +0.100 ns
setup, the top's sign-off                   +0.009 ns (SRAM 6's read data; recovery +3.243 ns)
hold, the top's sign-off                    +0.086 ns
whole global route, overflow                13 gcell edges (19 tracks)
last incremental route, overflow            200 gcell edges (208 tracks)
detailed route                              0 violations
==========================================  ======================

The skew meets revision B's 0.5 ns target by 2 ps, and the top's setup slack is thin; both are left open to the
next metal-only change to watch, not closed with margin. This record first called the +0.009 ns a recovery figure;
sign-off's reports show it is setup on SRAM 6's read data (corrected at release 2.1, design review row L1).

The global route's overflow is not closed.
The last 13 edges are one or two tracks over, in the south edge strip where the central gap meets the strips
under ``u_mask_sram5`` and ``u_mask_sram6`` (x 1,090 and 1,650 um), and at two spine edges: the port-0 wiring of
the south SRAMs funnels through the strip there.
The tries after the strip keep-outs each left a few edges: 6 with the spares at the chain ends, 6 again with the
router given 100 rounds instead of 30, and 13 with the keep-out carried across the central gap's strip; without
the south keep-outs the route overflowed by 435 edges.

Every figure above is the overflow at the end of the whole global route.
The flow then routes incrementally after each repair: after the electrical repair, the timing repair, the power
recovery and the antenna repair with its buffers.
Read from the same log by ``make check-flow``, those routes of the signed-off layout end with 163, 93, 137 and
200 gcell edges over (208 tracks on the last), every one with free physical tracks, and the detailed route after
them is clean.
On the frozen top of release 1.2 (its release run's log) the whole route ended with 35 edges over (36 tracks; the
closure record gave 31 from its own run) and the last incremental route with 648 tracks over and 4 edges short of
physical tracks.
Until commit f0aec68 the flow check read only the whole route; it now judges the whole route and the last, and
``signoff/pending`` lists both figures as open.
The detailed route is clean in every one of them.
