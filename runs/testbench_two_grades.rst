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

Counter run
-----------

Revision C may restructure the status counters, and its plan gives RUNS_DROPPED a carry-select form, in which the
low 7 bits are added and the upper 9 bits are incremented beside them and selected by the carry. The other runs take
no counter beyond its low bits (RUNS_DROPPED reaches 60 at most, FRAMES_ACCEPTED 247, FRAMES_FIFO_DROPPED 8, and
FRAMES_EARLY, FRAMES_MALFORMED and FRAMES_DISABLED 5 or fewer), so they would pass a counter that loses a high
carry. The run ``counters`` takes every counter through its carries. It uses no vectors: the bench drives the hit
stream itself and computes each value that it reads from the rules of the Lauderet-TF interface, sections Hit stream,
Candidate stream and Registers.

The run loads page 1 with one valid template, number 0 of class 0xC3, whose entry mask holds only bit 4 of
superlayer 0, so it matches wherever superlayer 0 has a hit. Every other meta word of the page is written invalid.
An accepted frame hits every even bin of superlayer 0, which gives 64 runs of width 1, so the frame sends eight
candidates at positions 0 to 14, the eighth with the overflow flag, and adds 56 to RUNS_DROPPED. Between two accepted
frames, whose last beats are 128 cycles apart, the stream carries 15 early frames with a beat in every cycle. They
hit the odd bins of superlayer 0, so an early beat that reached the accepted frame's slice would move its runs.

.. list-table::
   :header-rows: 1
   :widths: 16 48 36

   * - stage
     - hit stream
     - counters reached
   * - runs dropped
     - 1,176 accepted frames with early frames between them, ``cand_tready`` high
     - RUNS_DROPPED through its wrap (65,520 after frame 1,170, 40 after frame 1,171), FRAMES_ACCEPTED 1,176,
       FRAMES_EARLY 17,445
   * - FIFO
     - 520 more such frames with ``cand_tready`` low, then ``cand_tready`` high
     - FRAMES_FIFO_DROPPED 518, the two frames that filled the FIFO sent in full, FRAMES_EARLY 25,230
   * - malformed
     - 65,600 malformed frames back to back, most with ``hit_tlast`` on beat 0. In every 256, one has it on a beat
       from 1 to 6, and one reaches beat 7 without it and is followed by two ignored beats
     - FRAMES_MALFORMED through its wrap (65,500, then 64)
   * - disabled
     - 8,200 frames with the run enable 0
     - FRAMES_DISABLED 8,200
   * - end
     - one accepted frame
     - FRAMES_ACCEPTED 1,697, RUNS_DROPPED 29,496

Every candidate goes through the bench's own checker: its word, order and ``cand_tlast``, and, for the 1,177 frames
sent with ``cand_tready`` high, the first candidate sampled at E142 exactly and the others back to back. The 16
candidates held while ``cand_tready`` is low must stay unchanged, and are checked when it rises. Because the order of
a counter increment and an APB read of that counter is free, the bench reads only in pauses of the stream, 160 cycles
or more after the last accepted beat. It then reads all six counters and STATUS (frame number, run enable and latched
page) after accepted frames 1 to 5, 73, 74, 585, 586, 1,170 to 1,172 and 1,176, which cross the carries out of bits 6,
7, 11, 14 and 15 of RUNS_DROPPED, and after each later stage.

The run simulates 3.26 ms at 9.09 ns (about 359,000 core cycles). It passes on revision B's RTL and on revision B1's
(``make b1-sources``), at 9.09 and 8.0 ns, in the Verilator build and in the four-state simulator:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run ``counters``
     - 9.09 ns
     - 8.0 ns
   * - revision B, Verilator build
     - pass, 12.4 to 14.0 s
     - pass, 11.6 to 13.8 s
   * - revision B1, Verilator build
     - pass, 12.2 to 14.9 s
     - pass, 11.5 to 13.9 s
   * - revision B, four-state simulator
     - pass, 4.6 s
     - pass, 5.0 s
   * - revision B1, four-state simulator
     - pass, 5.0 s
     - pass, 4.9 s

The times are wall times of single runs on a shared machine, including the four-state simulator's compile. With the
run added, every other log of revision B's 11 runs and B1's 12 runs at 9.09 ns equals that of the bench before it,
apart from the simulator's wall-time lines, and all of them pass at 8.0 ns.

On a copy of B1's RTL in which RUNS_DROPPED takes the carry-select form with its upper incrementer one bit short, so
that bit 15 is never set, every run but ``counters`` passes, and ``counters`` fails in both simulators::

  ERROR at 721800.0 ns, core cycle 79406: RUNS_DROPPED read 48 error 0, expected 32816 of 32816 counted
  ERROR at 1402680.0 ns, core cycle 154310: RUNS_DROPPED read 32752 error 0, expected 65520 of 65520 counted
  BENCH FAIL

Copies with one other fault each failed the run in the four-state simulator at these reads:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - fault
     - first failing read
   * - RUNS_DROPPED loses the carry out of bit 6
     - after frame 3, 40 against 168
   * - FRAMES_ACCEPTED loses the carry out of bit 9
     - after frame 1,170, 146 against 1,170
   * - FRAMES_EARLY loses the carry out of bit 12
     - after frame 585, 463 against 8,655
   * - FRAMES_FIFO_DROPPED loses the carry out of bit 8
     - with ``cand_tready`` low, 6 against 518
   * - FRAMES_MALFORMED is 15 bits wide
     - before the wrap, 32,732 against 65,500
   * - FRAMES_DISABLED loses the carry out of bit 12
     - after the disabled frames, 8 against 8,200

None of these copies is committed. The run is part of ``make bench``, ``make bench-b1`` and ``make sim``, and of the
bench lists of the sign-off configurations: ``+test=counters`` for the partition and revision B. B1's list already
held twelve runs, the most that the sign-off command takes, so there the run follows ``mute`` in the same simulation
(``+test=mute +then=counters``), after a power-on reset of its own. A list of revision C can take it the same way.

FRAMES_ACCEPTED stops at 1,697, FRAMES_EARLY at 25,230, FRAMES_DISABLED at 8,200 and FRAMES_FIFO_DROPPED at 518.
The run therefore never takes FRAMES_ACCEPTED through the carry out of bit 10, FRAMES_EARLY out of bit 14,
FRAMES_DISABLED out of bit 13 or FRAMES_FIFO_DROPPED out of bit 9, and none of these four wraps. A wrap of
FRAMES_EARLY or FRAMES_DISABLED takes 524,288 cycles, and one of FRAMES_ACCEPTED 8.4 million. No counter is read while
it changes.
