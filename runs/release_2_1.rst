Release 2.1
===========

Release 2.1 adds revision B1, the first metal-only change on revision B's base layers: CONTROL's mute bit and
IDENT's revision 2, on spare cells and new wiring on met1 to met3 (record Revision B1: the first metal-only change).
Revision B and the partition are unchanged from release 2.0.

Release run of commit f3bd30f
-----------------------------

The release run started from a clean checkout of commit f3bd30f with an empty build folder and a home folder of its
own::

  make signoff SIGNOFF_FLAGS=--release NUM_CORES=4 SIGNOFF_JOBS=8

It rebuilt the partition, revision B's top and revision B1 from the committed files, with four threads for
synthesis and every layout step and eight for the sign-off command, ran the sign-off command with the release bars
on each, ran every companion check on revision B (``make checks``) and then on B1 (``make checks-b1``). It took
49 minutes 10 seconds, and make ended with exit status 0.

Verdicts::

  SIGNOFF PASS match_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lauderet: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS lauderet-b1: 32 passed; not applicable: rebuilt, faults

The companion checks passed within it on both tops: the feed points of both levels against the grid, the pin order,
the scan shift of the partition's 4 chains and the top's 9, the four-state reset check on the RTL and the
synthesized netlist, flat timing in both modes at both corners with the neighbour ports, insertion and skew within
their limits, the summed drop and the supply current, the final layout targets and every scan chain of the routed
top, and ``make spares`` (no spare used in revision B, 10 in B1). On B1 it also ran ``make check-base-digest``
(revision B's DEF equal to release 2.0's below its header line), ``make eco-rerouted`` with no base net allowed to
move, and ``make eco-clock-shift``.

The partition's final DEF and revision B's are, line for line below the generator's header line, those of release
2.0, and B1's is byte for byte the one of the working build that the record of revision B1 describes.

A first release run, from a clean clone of commit 112afda, stopped after 5 minutes 15 seconds with make's exit
status 2: the partition's sign-off could not build its bench, which tests the partition through the top's testbench,
because the partition's design description did not list the testbench's new revision package
(``Import package not found: 'lauderet_tb_revision'``). Commit eba5a61 lists it, and the run above followed.

Figures against release 2.0
---------------------------

B1's and revision B's columns come from this run; the partition's is unchanged from release 2.0 (record Release
2.0).

========================================  ====================  ====================  =========
figure                                    B1, 2.1               revision B, 2.1       run
========================================  ====================  ====================  =========
verdict                                   PASS (32)             PASS (31)             sign-off
setup, func, slow corner                  +0.0087 ns            +0.0090 ns            sign-off
recovery, func, slow corner               +3.244 ns             +3.243 ns             sign-off
setup, shift, slow corner                 +1.419 ns             +1.701 ns             sign-off
hold, fast corner                         +0.086 ns             +0.086 ns             sign-off
clock-pin slew, typical corner            111 ps                111 ps                sign-off
sign-off skew                             0.437 ns              0.437 ns              sign-off
worst drop                                0.622%                0.622%                sign-off
power, workload                           133.5 mW              133.5 mW              sign-off
synthesized cells                         19,563                19,595                sign-off
cells added, moved, removed, resized      0, 0, 0, 0            -                     sign-off
router and DRC violations                 0, 0                  0, 0                  sign-off
mutants caught, all and control           100%, 90%             100%, 85%             sign-off
flat setup, func, slow corner             +0.051 ns             +0.110 ns             checks
flat hold, func, fast corner              +0.100 ns             +0.100 ns             checks
flat setup and hold, shift                +1.287, +0.109 ns     +1.548, +0.109 ns     checks
neighbour ports, worst                    +0.103 ns             +0.100 ns             checks
insertion, slow corner                    5.752-6.252 ns        5.749-6.247 ns        checks
skew through both levels                  0.499 ns              0.498 ns              checks
largest shift of a base clock pin         +5.3 ps               -                     checks
summed drop, worst                        0.630%                0.630%                checks
scan chains shifted intact                9 of 9                9 of 9                checks
rerouted nets                             25: 8 new, 17         -                     checks
                                          changed, 0 moved
spares used, free in the top              10, 2,165             0, 2,175              spares
mute net: slew at its far end             0.207 ns              -                     flow
mute net: setup slack through it          +5.566 ns             -                     flow
========================================  ====================  ====================  =========

Sign-off's setup figure is the top's worst path, on SRAM 6's read data in both revisions; the flow's worst path of
B1 is ``fifo_dropped`` behind the mute gates (+0.051 ns), which sign-off gives +0.15 ns more. The mute net's
figures come from the flow's timing of B1's final layout at the slow corner.

Hand-off
--------

``make handoff`` in the same checkout, after the run, wrote the views of the partition, revision B's top and B1 in
33 seconds with exit status 0: for each, GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF by
corner, the constraints by mode and the pin order. B1's pin order equals revision B's.

Continuous integration
----------------------

A dry run of ``.ci/run`` in a fresh clone of commit f3bd30f, with an empty home folder and no other environment
than ``PATH``, gave ``ci: 31 passed, 0 failed`` in 11 minutes 4 seconds, with exit status 0. It ran beside the
release run.

Open at this release
--------------------

* Revision B's base keeps its overflow (13 gcell edges at the whole global route, 200 after the incremental routes)
  and its chain spread of 4.9%, both in ``signoff/pending``; a metal-only change cannot reach either (design
  review, row J5).
* The skew through both levels is 0.499 ns against 0.5 ns on B1, and the top's setup slack on SRAM 6's read data is
  +0.009 ns.
* The flow's own timing of ``fifo_dropped`` on B1 is +0.051 ns, 0.15 ns below sign-off's for the same path.
* Every SRAM figure rests on the macro's typical view with derived derates, and the SRAM hold checks are not derated.
