Release 1.0
===========

The release run started from a clean checkout of commit be7929b, with an empty build folder and a home folder of
its own::

  make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=10

It rebuilt the partition, the frozen top and the ECO database from the committed files, with four threads for
every layout step, and ran the sign-off command with the release bars on each configuration.

Verdicts::

  SIGNOFF PASS match_partition: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults
  SIGNOFF PASS lauderet: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF FAIL lauderet-eco (not signed off): 27 passed; failed: frozen, slack, clocks, electrical, goals

Every figure of the partition and the frozen top equals the figures of the closure runs (record Closure of the
frozen design), so the layouts rebuilt exactly: setup +0.776 and +0.375 ns, hold +0.087 and +0.106 ns, worst drop
0.007% and 0.594%, 13,745 and 18,855 synthesized cells. ``make checks`` then passed on the frozen top: the feed
points and the pin order, scan shift through all chains, the four-state reset check, flat timing in both modes at
both corners, the summed drop and the supply current, and the final layout targets.

The ECO database rebuilt to the same layout as its recorded run (the same 16 registers outside the frozen clock
range), and ``make eco-equiv`` proved it equal to the patched RTL. Its first sign-off in this run read no vectors
for the ECO's bench: at be7929b, ``make signoff`` did not call ``eco-sources``, which writes them with the patched
model, so the bench runs failed for that reason alone. That run was stopped, the vectors were written with
``make eco-sources`` in the same checkout, and the ECO's sign-off was run again with the release bars. Commit
3c62480 adds ``eco-sources`` to ``make signoff``.

In that run every failing item of the ECO is one that ``signoff/pending`` lists, and the release bars fail an open
item, so the verdict is FAIL; its figures equal those of the ECO's recorded run (setup -1.160 ns, 176 slew pins
over, 32 clock pins at 160 ps, 56 frozen cells moved by one site, 1,874 cells added). ``make checks-eco`` failed
on the same misses: flat setup -1.144 ns and the frozen clock range.

The release signs off the partition and the frozen top. The ECO database is delivered but not signed off; its
misses stand in ``signoff/pending`` with their causes.
