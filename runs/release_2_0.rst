Release 2.0
===========

Release 2.0 is revision B: the dead-sector mask in the RTL and spare-cell islands in both levels, with the top laid
out afresh.

Release run of commit e4ba8ba
-----------------------------

The release run started from a clean checkout of commit e4ba8ba with an empty build folder and a home folder of its
own::

  make signoff SIGNOFF_FLAGS=--release NUM_CORES=4 SIGNOFF_JOBS=8

It rebuilt the partition and the top from the committed files, with four threads for synthesis and every layout
step and eight for the sign-off command, ran the sign-off command with the release bars on each level, and ran
every companion check on the top (``make checks`` and ``make spares``). It took 29 minutes 55 seconds, and make
ended with exit status 0.

Verdicts::

  SIGNOFF PASS match_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lauderet: 31 passed; not applicable: frozen, rebuilt, faults

The companion checks passed within it: the feed points of both levels against the grid, the pin order, the scan
shift of the partition's 4 chains and the top's 9 (spare flip-flops included), the four-state reset check on the RTL
and the synthesized netlist, flat timing in both modes at both corners with the neighbour ports, insertion and
skew within their limits, the summed drop and the supply current, the final layout targets of both levels, and
``make spares`` on both levels.

Both final DEFs are, line for line below the generator's header line, those of the build that the revision B
figures in the README come from (the layout of commit 70644d5).

Figures against release 1.2
---------------------------

Revision B's columns come from this run; release 1.2's from its own release run of commit d9df711 (record Release
1.2). The overflow rows of both releases were read from each run's global-route log by ``make check-flow``'s log
reader (commit 303dbea); the cell groups come from ``make cell-groups`` in this checkout after the run and from the
README of release 1.2.

====================================  ===============  ===============  ===============  ===============  ===========
figure                                partition, 2.0   top, 2.0         ECO top, 1.2     frozen top, 1.2  run
====================================  ===============  ===============  ===============  ===============  ===========
verdict                               PASS (29)        PASS (31)        PASS (32)        PASS (31)        sign-off
setup, func, slow corner              +1.004 ns        +0.009 ns        +0.197 ns        +0.375 ns        sign-off
setup, shift, slow corner             +13.512 ns       +1.701 ns        +0.421 ns        +2.314 ns        sign-off
hold, fast corner                     +0.077 ns        +0.086 ns        +0.101 ns        +0.106 ns        sign-off
clock-pin slew, typical corner        98 ps            111 ps           134 ps           99 ps            sign-off
sign-off skew                         0.188 ns         0.437 ns         0.534 ns         0.533 ns         sign-off
worst drop                            0.008%           0.622%           0.597%           0.594%           sign-off
power, workload                       9.85 mW          133.5 mW         128.1 mW         127.7 mW         sign-off
synthesized cells                     13,745           19,595           19,527           18,855           sign-off
router and DRC violations             0, 0             0, 0             0, 0             0, 0             sign-off
mutants caught, all and control       90%, 85%         100%, 85%        100%, 85%        100%, 85%        sign-off
flat setup, func, slow corner         -                +0.110 ns        +0.015 ns        +0.320 ns        checks
flat hold, func, fast corner          -                +0.100 ns        +0.090 ns        +0.108 ns        checks
insertion, slow corner                -                5.749-6.247 ns   5.850-6.361 ns   5.842-6.335 ns   checks
skew through both levels              -                0.498 ns         0.511 ns         0.493 ns         checks
summed drop, worst                    -                0.630%           0.604%           0.601%           checks
scan chains shifted intact            4 of 4           9 of 9           9 of 9           9 of 9           checks
spare islands and cells               12, 180          145, 2,320       none             none             spares
top cells: logic                      -                18,798           18,094           18,470           cell-groups
top cells: spares                     -                2,320            -                -                cell-groups
top cells: clock tree                 -                1,871            1,477            1,473            cell-groups
top cells: repair                     -                23,240           21,754           20,491           cell-groups
whole global route, edges over        92               13               not read         35               flow log
last global route, tracks over        82               208 (200 edges)  not read         648 (4 short)    flow log
====================================  ===============  ===============  ===============  ===============  ===========

The sign-off skew is the sign-off command's own figure; the skew through both levels is the flat timing script's,
over every flip-flop and SRAM clock pin of the four partitions and the top at the slow corner, which the
specification's target of 0.5 ns reads. The ECO top's overflow was not read: its route was an ECO's, with no whole
global route of its own. The partition is not held to an overflow target; its figures are given for comparison
(release 1.2's partition: 64 and 46).

At the release bars the partition's own testbench counts for neither coverage nor mutants, so the partition's
mutant figures are 90% and 85%, with the same three survivors of the general draw in ``match_accumulator`` as
release 1.2, each proved equal where the top reads the partition (design review, row F3).

Open at this release
--------------------

* The top's whole global route ends with 13 gcell edges over and its last incremental route with 200, every one
  with free physical tracks, against the target of no overflow (specification, section Edge strips); the detailed
  route is clean. Both counts stand in ``signoff/pending`` (record Revision B top layout and clock tree).
* The top's eight ``core_clk`` scan chains spread 4.9% against the layout target of 1%, because the spares join the
  end of their stripe's chain (record Revision B spare-cell islands); in ``signoff/pending`` since commit 919fb2e.
* The skew through both levels meets its 0.5 ns target by 2 ps, and the top's setup slack at the slow corner is
  +0.009 ns, on SRAM 6's read data to ``u_template_bank.g_port[6].word[18]``. This record first gave that figure as the
  recovery of the core reset at an SRAM select register; sign-off's reports show recovery at +3.243 ns at worst
  (corrected at release 2.1, design review row L1).
* The spare cells number 3,040 against the plan's about 1,700 (record Revision B spare-cell islands).
* The design review's rows H1 and H2 wait for the first metal-only change.
* Every SRAM figure rests on the macro's typical view with derived derates, and the SRAM hold checks are not derated.

Hand-off
--------

``make handoff`` in the same checkout, after the run, wrote the views of the partition and the top in 20 seconds with
exit status 0: GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF by corner, the constraints by
mode and the pin order.

Continuous integration
----------------------

A dry run of ``.ci/run`` in a fresh clone of commit e4ba8ba, with an empty home folder and no other environment than
``PATH``, ended with ``ci: 24 passed, 1 failed`` and exit status 2: the placed-layout check of the top failed on the
scan-chain spread of 4.9%. Commit 919fb2e lists that spread in ``signoff/pending``, and a dry run of ``.ci/run`` in
a fresh clone of commit 919fb2e, in the same way, gave ``ci: 25 passed, 0 failed`` in 10 minutes 41 seconds, with
exit status 0. A first attempt at the dry run of e4ba8ba ended in 4 seconds because its folder was removed and
cloned again while it started, and is not counted.
A dry run of ``.ci/run`` in a fresh clone of commit d36ea88, which adds this record and the README of the release,
in the same way, gave ``ci: 25 passed, 0 failed`` in 10 minutes 8 seconds, with exit status 0.
