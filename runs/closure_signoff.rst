Closure of the frozen design
============================

The frozen design was signed off again after four changes to how it is judged: the outlines became locked goals,
the drop analysis is fed only where the chip can feed the block, the SRAM's typical view is derated by ratios
taken from the kit's own cells, and the surviving mutants were killed or proved. The RTL is unchanged (d973c55).
The partition's layout is unchanged too; only its feed points and its testbench runs are new. Each run below used
four threads for the layout and eight for sign-off.

Drop fed at the strap ends
--------------------------

The first analysis with the new feed ran on the layout of commit 17eef57, whose met5 straps were 1.6 um wide
(``signoff run signoff/lauderet.toml --only power,ir``). The drop was still inside the top's 2.0% share, but the
new current check found the via4 beside the north-east SRAM's supply pin over the technology's limit::

  drop/VDD 0.87756 % (at most 2), 15.8 mV at u_partition0 (545.1, 926.16)
  current: FAIL VDD.current.csv, via4 worst 2.494 mA against 2.490 mA (100%) at met4-met5 2648.49 1575.90, 1 cuts

A 1.6 um met5 strap crossing a 1.6 um met4 strap or pin leaves room for one via4 cut. With the grid fed only at
its edges, each via4 at an SRAM or partition pin carries the current of a whole row of loads. The met5 straps were
widened to 3.2 um, which takes two cuts on every crossing and halves the straps' resistance; the feed points were
not changed.

============================  ====================  ====================
figure                        met5 1.6 um           met5 3.2 um
============================  ====================  ====================
top drop, VDD                 0.878%                0.594%
top drop, VSS                 0.759%                0.550%
worst via4, VDD               2.494 mA, 1 cut       3.974 mA, 2 cuts
worst via4 load               100%                  80%
worst met5 strap load         19%                   13%
============================  ====================  ====================

The wider straps took met5 tracks from the edge strips under the south SRAMs, and the router then led a few nets
far round them. Two top runs failed on slew for that reason (1.31 ns, then 1.05 ns, against 0.75 ns), each on a
net routed over 940 to 1,690 um between buffers 250 to 270 um apart. The routed repair undid its own attempts
there, even with six rounds. The flow now routes such nets again, alone, after the repair, and they take the
direct path (252 um for the worst).

SRAM derates
------------

The derates of 3.35 late and 0.59 early come from the kit's cells (specification, section SRAM derates). One top
run failed on them::

  fail derate/func: sky130_sram_1kbyte_1rw1r_32x256_8 -early -cell_check: the derate helps, by 41%

Sign-off counts an early check derate below 1 as optimistic. On the SRAM's negative hold times it is the
pessimistic side, but the hold checks now keep the view's own values, since the worst hold slack at an SRAM pin
(0.148 ns at the fast corner) far exceeds the 0.023 ns that the derate would add.

Results
-------

``SIGNOFF PASS match_partition: 29 passed`` and ``SIGNOFF PASS lauderet: 30 passed``, with ``--record`` for the
top, on the layouts built from commit c478cb0 (the partition unchanged since 4e64e2b). ``make checks`` then passed on the same
layouts.

=================================  ===============  ===============  ==========================================
figure                             at RTL freeze    now              run
=================================  ===============  ===============  ==========================================
partition setup, slow corner       +0.776 ns        +0.776 ns        partition sign-off
partition hold, fast corner        +0.087 ns        +0.087 ns        partition sign-off
top setup, slow corner             +0.373 ns        +0.375 ns        top sign-off
top hold, fast corner              +0.104 ns        +0.106 ns        top sign-off
flat setup and hold, func          +0.437, +0.108   +0.320, +0.108   make checks (flat timing)
flat setup and hold, shift         +1.877, +0.108   +2.158, +0.108   make checks (flat timing)
clock insertion, slow corner       5.90-6.42 ns     5.84-6.34 ns     make checks (flat timing)
clock skew, slow corner            0.53 ns          0.49 ns          make checks (flat timing)
port-1 read margin, slow corner    about 3.4 ns     1.86 ns          make sram-margin (10% derate at freeze)
top drop, worst rail               0.054%           0.594%           top sign-off, fed at the strap ends
partition drop, worst rail         0.007%           0.007%           partition sign-off, fed at the via points
summed drop, worst                 0.013%           0.601%           make checks (summed drop)
worst via4 load                    not checked      80%              make checks (current)
top cells, synthesized             18,848           18,855           top sign-off
top cell area, routed              468,083 um2      452,156 um2      top sign-off
=================================  ===============  ===============  ==========================================

The top synthesizes to 7 more cells than at freeze because synthesis now reads the derated SRAM view. The latest
clock arrival is 6.335 ns, 0.165 ns inside the 6.5 ns limit, which leaves room for the ECO's sinks.

Not checked: metal density fill is not added, and the sign-off deck of a block does not judge density. Every SRAM
figure rests on the macro's typical view with the derived derates and is an estimate.
