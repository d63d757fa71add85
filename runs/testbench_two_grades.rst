Testbench for two core-clock grades
===================================

Revision C runs ``core_clk`` at 8.0 ns and is also signed off at 9.09 ns, and its testbench is locked while the RTL
is changed for speed. The bench as released in 2.1 could not pass at 8.0 ns (design review, row N2): every mute
sweep stopped with "no phase to align it to", and its wait-state bounds were numbers tuned to 9.09 ns. This record
gives the change, the runs before and after it, and what the locked bench now checks.

Before
------

A print of every period-dependent bound was added to the bench as it stood at commit 3fd81d8, and nothing else, and
that copy was run at both periods (the copy stays in the build folder and is not committed). At 9.09 ns::

  bounds: sweep setup 6.3630 to 8.6355 ns after a core falling edge, bridge sample 0.1500 to 0.8500 of a core period
  bounds: wait states register 3 to 6, template 6 to 9, in core reset 1 to 1, any transfer at most 11
  bounds: served from a setup sampled at apb_clk edge 7 after a core reset

At 8.0 ns every run but ``mute`` passed on B1's RTL, and ``mute`` failed::

  ERROR at 156104.0 ns, core cycle 19513: sweep segment 5 has no write to align, or no phase to align it to

At 8.0 ns the two clocks meet at phases that repeat every 4 ns, half a core period, so the bridge's sample falls
0.25 or 0.75 of a core period after a core edge. The sweep window asked for 0.30 to 0.55, which holds neither.

Change
------

The bench now derives each bound from both periods, as the Lauderet-TF interface, section Transfers and wait
states, derives the wait states:

* the lower wait states are 3 plus the whole ``apb_clk`` periods in (n + 1) T, with n = 1 for a register and 6 for
  the template memory, and the upper ones add one wait state each for the phase and for a lost sample in each
  synchronizer;
* the most that any transfer takes counts all three at once, with the closing handshake;
* the sweep window keeps its band, 0.7 to 0.95 of a core period after the falling edge, and its sample margin, and
  widens the band to one step where the clocks' phases repeat in steps wider than it (the greatest common divisor of
  the two periods: 10 ps at 9.09 ns, 4 ns at 8.0 ns).

After the change, at 9.09 ns::

  bounds: sweep setup 6.3630 to 8.6355 ns after a core falling edge, bridge sample 0.1500 to 0.8500 of a core period
  bounds: wait states register 3 to 6, template 6 to 9, in core reset 1 to 1, any transfer at most 11
  bounds: served from a setup sampled at apb_clk edge 7 after a core reset
  bounds: added while the previous handshake closes 1 to 3, sweep writes performed 5 edges after their record

The first three lines are those of the earlier bench, and the fourth is new. At 8.0 ns::

  bounds: sweep setup 4.6000 to 8.6000 ns after a core falling edge, bridge sample 0.1500 to 0.8500 of a core period
  bounds: wait states register 3 to 6, template 5 to 8, in core reset 1 to 1, any transfer at most 10

Added checks
------------

These were added so that the locked bench catches what a change for speed can break:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - check
     - reason
   * - every transfer away from a reset takes exactly the wait states that the handshake gives at its phase, the closing handshake included
     - holds the core edge at which ``ack`` rises; it timed 7 to 259 transfers a run
   * - the wait states measured at five real phases of ``core_clk`` against ``apb_clk``, and transfers back to back with ``apb_psel`` held
     - the earlier measurement waited a multiple of the core period and so saw one phase, and the bench never ran a transfer in the cycle after another
   * - each sweep's deciding offset checked on its own (offset -5, the write performed 5 edges after its record)
     - the mask and mute sweeps were only compared with each other
   * - the candidate stream's protocol checked from the second edge of the first core reset, and ``cand_tvalid`` low for 142 cycles after each core reset ends
     - the checks started 200 ns after the first release, so a reset from a random start state went unchecked there

On altered copies of B1's RTL in the four-state simulator, the earlier bench passed and the new one failed on a
register ``ack`` one edge late, on a template ``ack`` one edge late, and on ``cand_tdata`` and ``cand_tlast`` on
flip-flops without reset and without the AND with ``cand_tvalid`` (run ``resets``). With the AND, the form planned for
revision C, both pass. These altered copies are not committed. A later clock on the output stage cannot be seen in a
zero-delay simulation.

Runs
----

Verilator build, as sign-off runs it, with the FIGURE lines of the workload run:

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - runs
     - 9.09 ns
     - 8.0 ns
     - frame cycles
     - latency
   * - revision B, 11 runs (``rtl/``)
     - all pass
     - all pass
     - 128.00
     - 142
   * - revision B1, 12 runs (``make b1-sources``)
     - all pass
     - all pass
     - 128.00
     - 142
   * - partition, 6 runs
     - all pass
     - all pass
     -
     -

At 9.09 ns every log of revision B and B1 equals that of the earlier bench with the print, apart from the new bounds
line, the count of timed transfers, and the wait states of ``apb_reset``, which are now measured at five real phases
and back to back. Every sweep segment starts at the cycle at which it started before.
The four-state simulator passed B1's 12 runs and the reset run from a random start at both periods
(``make sim sim-random-start SIM_REVISION=b1 SIM_RTL_DIR=build/b1/sources/rtl SIM_PERIOD_NS=...``).

Sign-off's function checks on the changed bench (``signoff run ... --only lock,design,bench,coverage,mutants``, which
the command does not run with ``--release``; the figures that bind at a release are its notes):

.. list-table::
   :header-rows: 1
   :widths: 25 15 15 15 15 15

   * - configuration
     - lines
     - branches
     - mutants, all
     - mutants, control
     - release 2.1
   * - ``lauderet``
     - 619 of 619
     - 192 of 192
     - 30 of 30
     - 17 of 20
     - the same
   * - ``lauderet-b1``
     - 621 of 621
     - 192 of 192
     - 30 of 30
     - 18 of 20
     - the same
   * - ``match_partition``
     - 77 of 77
     - 16 of 16
     - 90% by its own bench
     - 85% by its own bench
     - the same

The surviving mutants are those of release 2.1 (91, 99 and 107 at the top, 91 and 107 on B1).

Revision 3
----------

Revision 3's vectors (``frames`` and ``mute``) are written by the model and differ from revision 2's only in the
IDENT replies, 0x4C54_0122 against 0x4C54_0132. ``make check-revision-vectors`` compares every run::

  revision vectors: 11 runs compared, 3 IDENT replies differ in bits 7:4, 0 faults
  REVISION VECTORS PASS

``make check-revision-vectors-bad`` runs it on a set with one fault in every run but one (an IDENT bit outside 7:4, a
changed CONTROL reply, a missing expected file, a revision 3 file without a first revision's, and revision 2 files
with no revision 3 files) and passes only when each fault is found and the good run is not flagged.
Revision 3's package compiles, and its runs on B1's RTL fail only on IDENT reads (0x4C54_0122 where 0x4C54_0132 is
expected), as they must until revision C's RTL exists.

Not checked
-----------

The upper wait states, which need a synchronizer to lose a sample, cannot occur in simulation. The exact per-transfer
check skips transfers within 1 us of a reset and any event within 1 ps of the other clock's edge; no such tie occurs at
9.09 or 8.0 ns.
