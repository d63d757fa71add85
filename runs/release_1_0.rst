Release 1.0
===========

Release run of commit 412a10e
-----------------------------

The release run started from a clean checkout of commit 412a10e, with an empty build folder and a home folder of
its own::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8

It rebuilt the partition, the frozen top and the ECO database from the committed files, with four threads for
every layout step, ran the sign-off command with the release bars on each configuration, and ran every companion
check on both top databases. It took 49 minutes 44 seconds. Its last recipe failed on the ECO's verdict, so make
printed ``make: *** [Makefile:391: signoff] Error 1`` and ended with exit status 2, make's own status for a failed
target. This record first gave the exit as 1, which is the failed recipe's status, not make's.

Verdicts::

  SIGNOFF PASS match_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lauderet: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF FAIL lauderet-eco (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

The ECO's one failing item is the goal that its configuration sets on the cells added::

  fail cells_added/max: 867 (at most 800) [open: ...]

It stands in ``signoff/pending``, and the release bars fail an open item. Every other check of the ECO passes,
its recorded figures included (setup +0.203 ns, hold +0.067 ns, 867 cells added, 3,077 nets rerouted, no frozen
cell moved), so the ECO database rebuilt exactly as in the sign-off run of commit 26e2467 (record Dead-sector
mask ECO). The partition's and the frozen top's figures equal those of their closure runs (record Closure of the
frozen design): setup +0.776 and +0.375 ns, hold +0.087 and +0.106 ns, worst drop 0.007% and 0.594%.

Companion checks, all passing:

* ``make checks`` on the frozen top: the feed points and the pin order, scan shift through all chains, the
  four-state reset check, flat timing in both modes at both corners, the summed drop and the supply current, and
  the final layout targets.
* ``make checks-eco`` on the ECO database: the same checks, with flat setup +0.017 ns and hold +0.052 ns at the
  fast corner, insertion 5.850 to 6.364 ns and skew 0.514 ns at the slow corner, the summed drop 0.603% at worst,
  and the new flip-flops inside the frozen clock range (``eco: clock range: PASS``).

``make handoff`` in the same checkout, after the run, wrote the views of the partition, the frozen top and the ECO
top: GDS, LEF, Liberty at the slow, typical and fast corners (each written in a session of its own), netlist,
SPEF by corner, the constraints by mode and the pin order.

The release signs off the partition and the frozen top. The ECO database is delivered, meets every target of the
specification, and is not signed off, because it adds 867 cells against the goal of at most 800.

Earlier release run, commit be7929b
-----------------------------------

The first release run, from a clean checkout of commit be7929b, gave SIGNOFF PASS for ``match_partition`` (29
passed) and ``lauderet`` (31 passed) with the release bars and every companion check passing on the frozen top,
with the same figures as above. Its ECO database was the third layout attempt's: SIGNOFF FAIL lauderet-eco with 27
passed and frozen, slack, clocks, electrical and goals failing (setup -1.160 ns, 176 slew pins over, 32 clock pins
at 160 ps, 56 frozen cells moved by one site, 1,874 cells added), and ``make checks-eco`` failed on flat setup
(-1.144 ns) and the frozen clock range. That run also showed that ``make signoff`` did not write the ECO's
vectors; commit 3c62480 added ``eco-sources`` to it. The run of commit 412a10e replaces it.
