Release 3.0
===========

Release 3.0 is revision C: revision B1's function on new base layers, laid out at 125 MHz and signed off at both
grades on the same databases (records Revision C RTL, Revision C partition at 8.0 ns and Revision C top layout).

Release run of commit 1709a3c
--------------------------------------

The release run started from a clean clone of commit 1709a3c, beside the locked limits, with an empty build
folder and a home folder of its own::

  make signoff SIGNOFF_FLAGS=--release NUM_CORES=4 SIGNOFF_JOBS=8

It built the partition and the top once from the committed files, with four threads for synthesis and every layout
step, signed off the two grades side by side with eight threads for each sign-off run, ran the companion checks of
each grade and those of both (``make checks``), the repair-cell split and the timing correlation of both levels at
both grades. It took 42 minutes 22 seconds, and make ended with exit status 0.

Verdicts::

  SIGNOFF PASS match_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS match_partition_c: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lauderet: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS lauderet_c: 31 passed; not applicable: frozen, rebuilt, faults

No configuration has a row in signoff/pending, so all four ran with the release bars, which allow nothing open.

The companion checks passed within it at both grades: the feed points of both levels against the grid, the pin
order (equal to revision B's), the scan shift of the partition's 4 chains and the top's 9, the four-state reset
check on the RTL and the synthesized netlist, flat timing in both modes at both corners with the neighbour ports and
the insertion and skew limits (the skew of 0.546 ns passing as the listed miss), the summed drop and the supply
current, the final layout targets of both levels (the partition's routed utilization of 70.3% passing as the listed
miss), every scan chain of the routed top, ``make spares`` on both levels, the repair-cell split
(``make cell-groups``) and the timing correlation of both levels at both grades.

The final DEFs of both levels are, line for line below the generator's header line, those of the working build of
commit 1276617 from which the figures of the record Revision C top layout come; the flow has not changed since.

``make handoff`` then wrote the views of both levels with each grade's constraints and Liberty, in 1 minute 8 seconds (exit status 0),
with both pin orders equal to revision B's.

An earlier release run did not count: from a clean clone of commit 1276617 outside the folder that holds the
locked limits, it left sign-off's lock check not applicable and was stopped during the tops' sign-off; a dry run of
continuous integration beside it failed one step, the failing case of ``make cell-groups``, whose one renamed hold
buffer no longer stood in revision C's partition. Commit 1709a3c mends that case.

Figures against release 2.1
---------------------------

Revision C's columns come from this run; revision B1's from release 2.1's run of commit f3bd30f (record Release 2.1).

========================================  ====================  ====================  ====================  =============
figure                                    C, 125 MHz            C, 110 MHz            B1, 2.1 (110 MHz)     run
========================================  ====================  ====================  ====================  =============
verdict, top                              PASS (31)             PASS (31)             PASS (32)             sign-off
verdict, partition                        PASS (29)             PASS (29)             PASS (29)             sign-off
setup, func, slow corner, top             +0.015 ns             +0.860 ns             +0.0087 ns            sign-off
setup, func, slow corner, partition       +0.202 ns             +0.801 ns             unchanged from 2.0    sign-off
recovery, func, slow corner, top          +0.793 ns             +1.883 ns             +3.244 ns             sign-off
hold, fast corner, top                    +0.052 ns             +0.052 ns             +0.086 ns             sign-off
hold, fast corner, partition              +0.089 ns             +0.089 ns             unchanged from 2.0    sign-off
flat setup, func, slow corner             +0.062 ns             +0.912 ns             +0.051 ns             make check-flat
flat hold, func, fast corner              +0.047 ns             +0.047 ns             +0.100 ns             make check-flat
cand_tready against the neighbour         +0.042 ns             +1.132 ns             +0.103 ns             make check-flat
insertion through both levels, slow       5.873 to 6.419 ns     the same              5.752 to 6.252 ns     make check-flat
skew through both levels, slow            0.546 ns (listed)     the same              0.499 ns              make check-flat
SRAM read, port 0 / port 1, slow          +0.367 / +0.992 ns    +0.912 / +1.537 ns    +0.009 ns (port 0)    make sram-margin
summed drop, VDD / VSS                    0.680% / 0.654%       0.625% / 0.598%       0.630% / 0.588%       make checks-grade
worst via4 current against its limit      88%                   82%                   81%                   make checks-grade
power, workload, typical corner, top      144.75 mW             133.85 mW             133.5 mW              sign-off
power, workload, partition                10.56 mW              9.76 mW               unchanged             sign-off
global route over, whole / last, top      4 / 2 (listed)        the same layout       13 / 200              make check-flow
global route over, partition              0 / 0                 the same layout       -                     make check-flow
router and DRC violations                 0 and 0               the same layout       DRC clean             flow, sign-off
scan chains of the top                    1,244 to 1,246        the same              spread 4.9% (B)       make checks
                                          (0.16%)
synthesized cells, top / partition        21,371 / 13,799       the same              19,563 (B1 top)       sign-off
top cells: logic / repair / clock tree    20,731 / 23,245 /     the same              18,798 / 23,240 /     make cell-groups
                                          1,570                                       - (revision B)
top repair: timing / slew / hold          12,079 / 7,285 /      the same              -                     make cell-groups
                                          2,863
top spare cells                           2,272 in 142 islands  the same              2,175 (B)             make spares
========================================  ====================  ====================  ====================  =============
