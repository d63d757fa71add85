Revision B1: the first metal-only change
========================================

Revision B1 adds CONTROL's mute bit and sets IDENT's revision to 2 on revision B's base layers, with spare cells
and new wiring on met1 to met3 alone (specification, section Revision B1). This record gives the netlist patch,
the route, the tries on the admission path and the checks of the change. The figures below come from builds in the working build folder; the kept one is the
code of commit 112afda, whose B1 DEF each build of that code wrote byte for byte.

Netlist patch
-------------

``make b1-patch`` ran flow/lauderet_b1/patch.tcl on revision B's final database. It found 2,175 free spare cells
in the top and took the nearest of each type to the cells that each part joins (build/lauderet_b1/patch/
spares_used.txt)::

  spare_25_flop0  sdfrtp_1  island 25 (1232.1, 235.3)    0.3 um  mute register, nearest core_clk flip-flop to register_block
  spare_25_mux0   mux2_1    island 25 (1232.1, 240.7)   20.6 um  mute next state, request_write_data[2] on a CONTROL write
  net9732         reset leaf                                     14 loads, least recovery slack 6.480 ns, nearest load 10.9 um
  spare_25_nand1  nand2_1   island 25 (1236.2, 238.0)   33.0 um  mute AND not the mask space
  spare_25_nor0   nor2_1    island 25 (1229.3, 240.7)   26.3 um  ... AND CONTROL addressed
  spare_25_a21oi  a21oi_1   island 25 (1225.4, 235.3)   57.8 um  STATUS term of reply bit 2 OR mute term, inverted
  spare_37_mux0   mux2_1    island 37 (1452.0, 436.6)   72.4 um  not frame start OR mute, for admitted
  spare_37_a21oi  a21oi_1   island 37 (1445.3, 431.1)   74.8 um  frame start AND (does not fit OR mute), for fifo_dropped
  spare_37_inv    inv_1     island 37 (1448.8, 425.7)    8.3 um  mute inverted
  spare_25_buf0   buf_8     island 25 (1231.9, 232.6)    3.0 um  mute towards candidate_output
  spare_37_diode  diode_2   island 37 (1455.4, 433.8)    6.2 um  antenna diode at the admission gates
  IDENT bits 4 and 5: each tie cell's outputs swapped

The distance is from the spare to the centre of the cells that it joins. Island 37 is the nearest to
``candidate_output``'s admission, 60 to 75 um north of it, and the read-back gates come from island 25, the mute
register's island, 45 to 60 um from the register value's OR. ``make spares`` now names the spares put to use:
10 of the top's 2,175, which leaves 2,165 free.

Route
-----

``make b1-route`` wrote the scratch DEF, routed it and spliced the result (flow/lauderet_b1/metal_only.py and
route.tcl)::

  metal-only: 47455 nets held as special, 34437 clock wires grown by a track, 22 nets to route, 13 taps
  metal-only: spare_25_low: 9 shapes of a piece with no room for a tap routed anew
  metal-only: spare_37_low: 6 shapes of a piece with no room for a tap routed anew
  metal-only: spliced 27 nets into build/lauderet_b1/route/lauderet.def

Of the 27 nets, 8 are new and 11 are base nets that gain a branch from a tap on their own wiring; the islands' two
tie nets are among these, cut over each used pin and joined again. Three are routed again whole: the fit's net
``net21493``, whose 2 um of base wiring led only to the replaced nor2, and the two IDENT nets, 3 um of met1 from each
tie cell to its load, whose driver changes at their end. One only loses stubs (``spare_25_high``), and 4 end with a
single pin and no wiring: the outputs of the replaced nor2 and of the STATUS term's nand2, and the tie cells' free
outputs.

The global route of the scratch session had 1 track over on 1 gcell edge in its first routes and none at its end. The
detailed route ended with 1 violation in its last iteration, a spacing between a branch of
``spare_25_flop0_scan_out_3`` and that net's own held wiring, which the splice makes one net; every other marker of
the router's final check lies on held shapes (the grown clock wires, and held wiring beside its own pins), which do
not exist in the spliced DEF. The spliced database is what sign-off judges: its routing, antenna and DRC checks
(section Checks).

The mute net runs about 450 um, 222 um on met2 and 220 um on met3, from ``spare_25_buf0`` to the admission gates,
with 0.078 pF on the buffer and a slew of 0.207 ns at the far end at the slow corner
(picture runs/lauderet_b1_net_b1_mute_buffered.png). The plan had put the admission at the east end, 1.3 mm away,
with two buffers; placement put it in the central gap, so one buffer and one diode serve.

The admission path
------------------

The fit of a frame (``_12609_``, and its inverse ``net21493``) arrives late: revision B's paths to ``admitted`` and
``fifo_dropped`` had +0.701 and +0.468 ns at the slow corner in the flow's timing, and the nearest spares lie 60 to
75 um away. The first patch put a nor2 and an inverter on the fit, and the tries below followed. Figures are the
flow's slow-corner setup slack of ``fifo_dropped`` (and ``admitted`` where it was the worse); sign-off's timing gave
this path 0.15 ns more than the flow's in revision B and in try 3.

===  ======================================================================  ==========================
try  change                                                                  fifo_dropped
===  ======================================================================  ==========================
1    nor2 (fit AND NOT mute) and an inverter on the fit at island 37         -0.596 (admitted -0.686)
2    admitted through a mux on the frame-start side; a21oi for fifo_dropped  -0.008
3    try 2 with a spare ``buf_8`` after the a21oi                            -0.122 (sign-off +0.053)
4    try 2 with double spacing on the two long nets                          -0.045
5    fifo_dropped from admitted's next state through revision B's nor2       -0.011
6    try 2, the replaced nor2's inputs moved off the fit                     +0.016, 2 router spacing faults
7    try 6, met1 taps counted 5 um farther on the islands' tie nets          0.000
8    try 7 with one and a half times the spacing on the two long nets        -0.020
9    try 7, taps 0.55 um clear of their net's vias, tie pieces routed anew   +0.045, notch at a tap
10   try 9, taps of functional nets 1 um clear of their vias                 +0.051 (kept)
===  ======================================================================  ==========================

From try 2 on, ``admitted`` keeps mute off the fit: its o21ai takes (not frame start OR mute) from the mux, whose
frame-start input had 3.5 ns of slack. ``fifo_dropped`` has no such side, since mute must be ORed in after the fit,
so its a21oi puts one gate on the fit. From try 6 the replaced nor2 keeps its place with both inputs on the
frame-start net, so that the fit's inverter drives only the island. The buffer of try 3 cost more in delay and input
load than it saved in setup time, and the extra spacing of tries 4 and 8 lengthened both routes. The two spacing
faults of try 6 lay between a tie net's branch and a spare flip-flop's pins, where the tap sat on met1 among them.

Sign-off's full run of try 3's build found a cut short and a partial net at the tap of ``net873``, where the scratch
session had dropped a base via inside the tap's hole, and met1 spacing faults at island 37; from try 9 the held
wiring keeps every via, and no tap lies within 0.55 um of one. Its run of try 9's build found the notch at
``_02929_``'s tap (rules m1.2 and m2.2 at 1239.93, 265.88 um), where the router's via to the tap came within 0.02 um
of a base via; try 10 keeps the taps of functional nets 1 um from their vias.

Checks
------

Run on the working build, with revision B's own figures from the same build beside them:

========================================  ============================  ============================
check                                     revision B1                   revision B
========================================  ============================  ============================
``make check-base-digest``                equals release 2.0's          (the base)
``make eco-rerouted``                     25 nets: 8 new, 17 changed,   -
                                          0 base nets moved (PASS)
``make eco-clock-shift``                  skew 0.499 ns, 5.752 to       skew 0.498 ns, 5.749 to
                                          6.252 ns; largest base pin    6.247 ns
                                          shift +5.3 ps
flat setup, slow corner, func             +0.051 ns (``fifo_dropped``)  +0.110 ns
flat hold, fast corner, func              +0.100 ns                     +0.100 ns
flat setup and hold, shift                +1.287 and +0.109 ns          +1.548 and +0.109 ns
scan shift                                9 chains intact; the mute     9 chains intact
                                          register is flip-flop 1,212
                                          of chain 3's 1,215
four-state reset check (B1's RTL)         PASS                          PASS
pin order, feed points                    unchanged, PASS               PASS
final layout targets, chains              all met, 9 chains followed    all met
``make spares``                           PASS, 10 used, 2,165 free     PASS, none used
equivalence (``make b1-equiv``)           synthesized and patched       -
                                          netlists equal to B1's RTL
========================================  ============================  ============================

``make check-base-digest`` fails on a DEF that is not release 2.0's, as it must. Run once by
``make check-base-digest-bad`` on release 1.2's frozen top::

  base-digest: FAIL .../release12_build/lauderet/final/lauderet.def below its header line has digest
    3f365a075545ddc2d035f441c5e726da0ef152ceca6e276a19b3afa33934de8b, release 2.0's is
    4218f15fb07bed9e1055de395edf160a2a4eae948bbde89a387a04ec77da7ea0
  check-base-digest-bad: the check failed on the bad input, as it must

The largest shift of a base clock pin, +5.3 ps, is that of the mute register's island neighbour
``spare_25_flop1``; the thin shift setup of +1.287 ns is the APB read path into ``reply_data[2]``, which now passes
the read-back gates. The release run repeats every check (record Release 2.1).

Sign-off's frozen check of ``lauderet-b1`` (start revision B's final DEF; keep base_layers, pins, pin_order and
outline; layers via3, met4, via4 and met5) passed all 8 items in the runs of tries 3 and 9, as did equiv, rtl,
antenna, parasitics, slack and the function checks (bench 16 items, coverage, mutants). Sign-off's worst setup slack
is +0.0087 ns, on SRAM 6's read data as in revision B (+0.0090 ns there), and its worst recovery slack +3.243 ns, as
in revision B. The mute register's own reset has +6.50 ns of recovery slack.

What failed or is open
----------------------

* Sign-off's levels and LVS checks could not use the partition's run in this working build, whose partition GDS had
  been written again after that run; the release run signs the partition off first in the same build.
* The flow's own timing is 0.15 ns more pessimistic than sign-off's on the admission path, and the kept patch leaves
  it +0.051 ns there.
* The scratch route's own check cannot tell held shapes from real ones, so its violation count is not a figure of
  the change; sign-off's routing and DRC checks on the spliced database are.
