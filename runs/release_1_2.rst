Release 1.2
===========

Release run of commit d9df711
-----------------------------

The release run started from a clean checkout of commit d9df711 in a folder beside the one that holds the lock,
with an empty build folder and a home folder of its own::

  make signoff SIGNOFF_FLAGS=--release NUM_CORES=4 SIGNOFF_JOBS=8

It rebuilt the partition, the frozen top and the ECO database from the committed files, with four threads for
synthesis and every layout step and eight for the sign-off command, ran the sign-off command with the release bars
on each configuration, and ran every companion check on both top databases. It took 46 minutes 9 seconds, and make
ended with exit status 0.

Verdicts::

  SIGNOFF PASS match_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lauderet: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS lauderet-eco: 32 passed; not applicable: rebuilt, faults

``make checks`` and ``make checks-eco`` passed within it: the scan shift of all 9 chains, the four-state reset
check, flat timing in both modes at both corners with the neighbour ports, insertion and skew within their limits,
the summed drop and the supply current, the feed points and the pin order, the final layout targets and, on the ECO
database, the new flip-flops inside the frozen clock range (``eco: clock range: PASS``) and no frozen net with
unchanged pins moved farther than 50 um from the change (``eco-rerouted: PASS``, 1,711 nets rerouted, the same
count as sign-off's).

After the run, ``signoff run signoff/lauderet_eco.toml --record -j 8`` in the same checkout gave::

  SIGNOFF PASS lauderet-eco: 31 passed; not applicable: rebuilt, faults, record

in 16 minutes 37 seconds. It wrote the ECO's new figures to ``runs/signoff.csv`` (setup +0.197 ns, hold +0.101 ns,
128.1 mW, 469,369 um\ :sup:`2` of cells, 3.604 m of wire).

Figures against release 1.1
---------------------------

The partition's and the frozen top's final DEFs are release 1.1's byte for byte, and their sign-off figures are
release 1.1's. The ECO database is the one rebuilt in the record Dead-sector mask ECO, section Release 1.2 rebuild:
its final DEF is the same file as that of the rebuild from commit 86c760a.

====================================  ===============  ===============  ===============  ===============  ===========
figure                                partition        frozen top       ECO top, 1.2     ECO top, 1.1     run
====================================  ===============  ===============  ===============  ===============  ===========
verdict                               PASS (29)        PASS (31)        PASS (32)        PASS (32)        sign-off
setup, func, slow corner              +0.776 ns        +0.375 ns        +0.197 ns        +0.203 ns        sign-off
setup, shift, slow corner             +13.491 ns       +2.314 ns        +0.421 ns        +0.827 ns        sign-off
hold, fast corner                     +0.087 ns        +0.106 ns        +0.101 ns        +0.067 ns        sign-off
clock-pin slew, typical corner        99 ps            99 ps            134 ps           135 ps           sign-off
sign-off skew                         0.168 ns         0.533 ns         0.534 ns         0.539 ns         sign-off
worst drop                            0.007%           0.594%           0.597%           0.596%           sign-off
power, workload                       9.6 mW           127.7 mW         128.1 mW         128.0 mW         sign-off
synthesized cells                     13,745           18,855           19,527           19,527           sign-off
cells added, goal 642-1,000           -                -                891              867              sign-off
nets rerouted                         -                -                1,711            3,077            sign-off
cells moved, resized, removed         -                -                0, 0, 0          0, 0, 0          sign-off
router and DRC violations             0, 0             0, 0             0, 0             0, 0             sign-off
mutants caught, all and control       90%, 85%         100%, 85%        100%, 85%        100%, 85%        sign-off
flat setup, func, slow corner         -                +0.320 ns        +0.015 ns        +0.017 ns        checks
flat hold, func, fast corner          -                +0.108 ns        +0.090 ns        +0.052 ns        checks
insertion, slow corner                -                5.842-6.335 ns   5.850-6.361 ns   5.850-6.364 ns   checks
skew through both levels              -                0.493 ns         0.511 ns         0.514 ns         checks
new flip-flops, slow corner           -                -                6.065-6.209 ns   6.217-6.328 ns   checks
frozen nets moved beyond 50 um        -                -                0                805              checks
summed drop, worst                    -                0.601%           0.604%           0.603%           checks
scan chains shifted intact            -                9 of 9           9 of 9           9 of 9           checks
====================================  ===============  ===============  ===============  ===============  ===========

The "checks" rows come from ``make checks`` and ``make checks-eco`` in the same run; the ECO's release 1.1 column
is release 1.1's run (record Release 1.1), with the moved nets from ``make eco-rerouted`` on its database. At the
release bars the partition's own testbench counts for neither coverage nor mutants, so the partition's mutant
figures are 90% and 85%, with six survivors: 16, 26 and 31 of the general draw, in ``match_accumulator``, and 95,
96 and 107 of control. None of the first three changes an output of the top within the input rules, and each is
proved equal where the top reads the partition (design review, rows F3 and section Surviving mutants); sign-off
does not read those proofs.

Differences from release 1.1
----------------------------

* The ECO database is rebuilt (record Dead-sector mask ECO, section Release 1.2 rebuild). It adds 891 cells and
  reroutes 1,711 nets, and no frozen net with unchanged pins moved farther than 50 um from the change.
* The skew through both levels on the ECO database is 0.511 ns, 11 ps over the specification's aim of 0.5 ns and
  3 ps below release 1.1's; ``make eco-clock-shift``, which is not part of ``make checks-eco``, fails on it.
* The partition and the frozen top were rebuilt in the run from the same files and gave the same DEFs, figures
  and verdicts.

Hand-off
--------

``make handoff`` in the same checkout, after the run, wrote the views of the partition, the frozen top and the ECO
top in 27 seconds with exit status 0: GDS, LEF, Liberty at the slow, typical and fast corners (each written in a
session of its own), netlist, SPEF by corner, the constraints by mode and the pin order.

Continuous integration
----------------------

A dry run of ``.ci/run`` in a fresh clone of commit 93236a7 (the release commit with the records and documents of
this release), with an empty home folder and no other environment than ``PATH``, gave ``ci: 29 passed, 0 failed``
in 10 minutes 42 seconds, with exit status 0. The two new steps are ``make eco-clock-range`` and ``make
eco-rerouted``.
