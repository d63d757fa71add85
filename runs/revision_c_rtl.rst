Revision C: RTL for the 125 MHz grade
=====================================

``rtl/`` now holds revision C. It folds revision B1's patch in, so mute is ordinary RTL and IDENT reads
0x4C54_0132, and it carries the fixes that the placed trial at 8.0 ns asked for (record Revision C: placed trial at
8.0 ns). No core edge from E0 to E142 moves and no stage is added. Revisions B and B1 build from release 2.1's
commit f3bd30f.

Changes by path class
---------------------

The trial's failing and marginal classes, and what changed in the RTL for each:

==============================  =======================================================================================
class in the trial              change
==============================  =======================================================================================
``cand_tready`` to              ``cand_tready`` drives four kept buffers (``fanout_buffer``, ``buf_4``). Each of the 51
``candidate_output``            steered flip-flops takes its D pin from a kept two-input select (``late_select``,
(-0.823 ns)                     ``mux2_1``) whose select is one buffer copy and whose two inputs are prepared from
                                registers alone. The first copy drives the pointers, the count, the valid copies and
                                last, and the other three up to eleven data bits each. ``cand_tdata`` and
                                ``cand_tlast`` stand on flip-flops without reset and reach the pins through an AND with
                                a copy of the valid flag, so they read zero while ``cand_tvalid`` is low, also after a
                                reset. ``cand_tvalid`` drives its pin alone: ``output_valid`` steers the queue and four
                                ``data_valid`` copies gate eight data pins each, all loaded with ``cand_tvalid``.
candidate outputs against the   The same output registers, for the layout to hold at the east pins.
neighbour clock
``runs_dropped`` sum            The count is added to the low seven bits while the upper nine are incremented beside
(-0.364 ns)                     them, and the carry selects the upper half through nine kept selects. Written as plain
                                RTL, synthesis folded the select back into an increment behind the carry (below).
run registers to group          Each merge slice holds its own copy of ``run_valid``, ``run_start``, ``run_end``,
registers (+0.032 ns)           ``run_wrap`` and ``run_all``, loaded at the edge at which ``seam_join`` loads its own
                                from the same next state (``run_*_next``). The six template compares of each group of
                                four positions are made from the held templates, and ``in_range`` only picks the
                                winner: a position wins when it is in the run and no other position of the run may take
                                the group over it, so the lowest position wins a tie.
match bits to quadrant counts   Each slice counts its quadrant's run starts and registers the count at E136. The start
(+0.035 ns)                     at its first position needs the top match bit of the quadrant below (``match_below``),
                                which enters at the last adder. ``seam_join`` adds the four counts.
admission at E137 (O2)          ``candidate_output`` prepares ``fits`` for each saturated count 0 to 8 from its stored
                                count and ``output_valid``, so ``frame_candidates`` only selects, and the mute gate
                                follows.
group registers to slice        All 28 pairwise compares of the eight group keys are made at once. A group wins when it
minimum                         is below every earlier group and not above any later one, which keeps the tree's choice
                                of the lowest group on equal keys.
==============================  =======================================================================================

The new wrapper modules are ``fanout_buffer`` and ``late_select``, kept as the clock gates and tie cells are, by
instantiating the kit's cell. Every module, instance and top-level port keeps its name. Inside the top, the merge
slices' inputs ``run_valid`` to ``run_all`` became ``run_valid_next`` to ``run_all_next`` (the same signals one register
earlier), the slices gained ``match_below`` and ``quadrant_runs``, and ``seam_join`` gained ``quadrant_runs`` as an
input, and lost its ``run_wrap`` register and the ``run_*`` outputs, which only the slices read.

Testbench
---------

The locked testbench passes unchanged at both periods, with the same figures as revision B1::

  make bench BENCH_REVISION=c BENCH_RUNS="workload frames spacing pages stream merge apb_reset core_reset resets \
    dead_sectors mask_timing counters mute" BENCH_PERIOD_NS=8.0    (and 9.09)
  make sim-partition SIM_PERIOD_NS=8.0                             (and 9.09)

=================  ============  =============  =================  ================
period             top runs      latency        frame cycles       partition runs
=================  ============  =============  =================  ================
8.0 ns             13 of 13      142            128.00             6 of 6
9.09 ns            13 of 13      142            128.00             6 of 6
=================  ============  =============  =================  ================

The logs are in ``build/bench/period_8.0``, ``build/bench/period_9.09`` and ``build/sim_partition_*``. ``tb/bench.mk``
and the simulator's runs now default to revision C with the mute run, and the last run of both periods used these
defaults (``make bench BENCH_PERIOD_NS=8.0``, log ``build/bench_final3.log``).

Sign-off's function checks read ``designs/lauderet.json``, which now lists revision C's files, its revision package
and B1's twelve runs, with ``+test=mute +then=counters`` as the twelfth::

  signoff run signoff/lauderet.toml --only lock,design,bench,coverage,mutants --out build/signoff/rtl_c_function -j 4

==============================  ============  ============  =============  ================
run                             lines         branches      mutants, all   mutants, control
==============================  ============  ============  =============  ================
revision C, ``lauderet``        653 of 653    195 of 195    29 of 30       18 of 20
release 2.1, ``lauderet``       619 of 619    192 of 192    30 of 30       17 of 20
release 2.1, ``lauderet-b1``    621 of 621    192 of 192    30 of 30       18 of 20
==============================  ============  ============  =============  ================

Every check passed (``build/signoff/rtl_c_function/report.json``, log ``build/signoff_rtl_c_function.log``)::

  PASS  bench        16 of 16 items passed, 133 s
  PASS  coverage     3 of 3 items passed, 136 s
  PASS  mutants      2 of 2 items passed, 430 s
          note: survivor 26 (all): rtl/candidate_output.sv:121: bit 14 of a constant inverted in
                'head_entry = entries[k];', in the logic of u_candidate_output.head_entry
          note: survivor 90 (control): rtl/template_input.sv:79: u_partition1.u_template_input.template_valid is never reset
          note: survivor 105 (control): rtl/match_array.sv:65: u_partition1.u_match_array.match_valid stuck at 1

Survivors 90 and 105 are the partition's two control survivors of release 2.1 (91 and 107 there), which proofs
``template_valid`` and ``match_valid`` cover. Survivor 26 is new to the sample and no test can kill it: it changes the
value that the oldest-entry select gives when ``read_pointer`` is 15, and the pointer steps from 0 to 14 and wraps.
It needs a proof that ``read_pointer`` never exceeds 14, which was not written.

Proofs
------

``make proofs proofs-bad`` passes on the final RTL: the seven proofs hold and the seven bad proofs fail on their
mutants (log ``build/proofs_final.log``). Proof
``frame_has_runs`` covers ``seam_join`` and ``candidate_output``. Its harness now models the slices' run-start counts
as well as their capture, and compares the next run that ``seam_join`` sends to the slices. Run first with mute free,
it failed at step 38: a muted frame without a run asked for admission under the mutant and was counted in
FRAMES_FIFO_DROPPED. Mute (revision 2 on) makes that mutant visible, and the locked ``mute`` run kills it in the
simulator (``read of 0024 gave 00000004 ..., expected 00000003``). The harness therefore holds mute low, and the proof
keeps its claim for that case only. The mutant copies are now made again whenever an RTL file changes, since the first
run compared against a copy taken before ``output_valid`` existed.

Equivalence with B1
-------------------

``make equiv-b1-rtl`` takes B1's RTL from commit f3bd30f (``git archive`` of ``rtl`` and ``eco/b1``, B1's patch
applied) and fails where that commit cannot be read. The reference copy's revision field reads 3, which is the one
intended difference. The script ``tools/rtl_equivalence.sh`` writes both revisions as references, lowers revision C's
to single-bit gates, since the checker takes word-level cells in the reference alone, and proves it from a reset of
both clocks with the registers free, so that copies and moved registers can pair. The proof has three jobs:

* the register block alone;
* the candidate output alone, as the top drives it (``formal/output_unit.sv``, with the count saturated at eight as
  the seam join gives it and the data gated by ``cand_tvalid`` on both sides). The gate changes nothing in B1, which
  proof ``output_zero`` shows by k-induction on B1's queue (``make proof-output_zero``);
* the top, with the register block, the candidate output and every unit that both revisions hold byte for byte as
  black boxes (the target checks that they are identical). Each slice's ``quadrant_runs`` takes the name of B1's
  ``u_seam_join.quadrant_runs[q]``, so that the two pair by name.

The first two jobs pass and the top does not close, so the target fails (``make equiv-b1-rtl EQUIV_B1_WALL=600
NUM_CORES=2``, log ``build/equiv_b1_rtl.log``)::

  equiv: register_block: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode reset, with
         registers free (not paired one to one), ...
  equiv: output_unit: EQUIVALENT (exit 0): ...
  equiv: top: registers without partner (none found): candidate u_merge0.run_all_reg, candidate u_merge1.run_all_reg,
         candidate u_merge2.run_all_reg, candidate u_merge3.run_all_reg
  equiv: top: not decided (no-proof): _7800_[0]:data (6373 gates over 72 inputs and registers), ...
  equiv: top: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 446 s

Every register of the top pairs but four, and 544 compare points rest on them:

===============================  ============================================================================
register of revision C           why it has no counterpart in the proof
===============================  ============================================================================
``u_merge0`` to ``u_merge3``,    Copies of ``u_seam_join.all_flag``, loaded from the same net at the same edge.
``run_all``                      The checker finds no partner for them, because random values never set the AND
                                 of 128 match bits, so the copies look constant and nothing tells them apart.
===============================  ============================================================================

The other copies (``run_valid``, ``run_start``, ``run_end`` and ``run_wrap`` in each slice, and the six valid flags of
``candidate_output``) pair without help. With the four ``run_all`` copies folded onto ``all_flag`` in a scratch
copy of the lowered netlist (job ``build/equiv_rtl/job10``), every register pairs and only the slice minima stay open:
61 of the 64 data points of ``best_template`` and ``best_class`` in the four slices, each some 6,400 gates over the
72 or 80 bits of the group registers, undecided in 900 s and again with 1,800 s (``build/equiv_rtl/job12``). The same minimum, taken out as a module with the tree of release 2.1 on
one side and the 28 compares on the other, was proved equal in under a second (``build/equiv_rtl/minimum``), so the
top job runs out of time on it rather than finding a difference. The folding itself is not proved: a job of that
copy against revision C again found no partner for the ``run_all`` copies (``build/equiv_rtl/job11``).

The target fails on a planted difference, as it must (``make equiv-b1-rtl-bad``, which moves the carry select of
RUNS_DROPPED from bit 7 to bit 6 of the low sum)::

  equiv: register_block: NOT-EQUIVALENT (exit 1)
  equiv-b1-rtl-bad: the proof failed on the planted difference, as it must

``make proof-output_zero_bad`` fails, as it must, on a queue that loads data 1 while empty, and
``make equiv-b1-sources EQUIV_B1_COMMIT=1234567`` stops with "commit 1234567 cannot be read".

Synthesis at 8.0 ns
-------------------

The top was synthesized at 8.0 ns against the partition's views at 8.0 ns, in a root of its own as the trial builds
one, with ``rtl/`` linked to the checkout's and every other folder but ``constraints/`` linked as well::

  tclsh flow/trial_c/constraints.tcl constraints build/synth_c/root/constraints 8.0
  make -C build/synth_c/root abstract LEVEL=match_partition NUM_CORES=4 SYNTH_THREADS=4
  make -C build/synth_c/root synth LEVEL=lauderet NUM_CORES=4 SYNTH_THREADS=4

B1's RTL, synthesized the same way in ``build/synth_b1/root`` against the same partition views, gives the trial's
20,656 cells again. The netlists and logs are in ``build/synth_*/root/build/synth/lauderet``.

Synthesis keeps every register by name, so its figures compare unit by unit. The first rows are the synthesis
summary and its own estimate of the layout (``synth.log``, ``estimate.txt``). The rest are the worst raw netlist path
of each class, before any layout repair and with ideal clocks, read by ``report_checks`` on the same netlists in a
scratch copy of the synthesis script, so they only rank the classes against each other.

==============================================  ==============  ==============
figure at 8.0 ns                                B1's RTL        revision C
==============================================  ==============  ==============
cells (of them registers)                       20,656 (9,692)  21,404 (9,764)
estimate, worst path (FLOW-040)                 -0.21 ns        -0.54 ns
estimate, ``cand_tready`` to the queue          +0.620 ns       +2.037 ns
raw, ``cand_tready`` to the queue               -1.416 ns       +0.507 ns
raw, group registers to slice minimum           -2.026 ns       -0.431 ns
raw, ``runs_dropped`` sum                       -0.299 ns       -0.054 ns
raw, run registers to group registers           -1.401 ns       -1.458 ns
raw, match bits to quadrant count               -0.543 ns       -0.700 ns
raw, quadrant counts to admission               -0.735 ns       -1.025 ns
==============================================  ==============  ==============

The 748 more cells are the 51 steering selects, the nine carry selects, the four ready buffers, 72 more registers
(the run copies, the valid copies, less ``seam_join``'s ``run_wrap``) and the prepared compares. The worst path of the
estimate is now a candidate output pin: the AND with ``data_valid`` costs about 0.3 ns against the register that drove
the pin directly. The plan puts these registers at the east pins, which removes the 0.9 mm of output wire that cost
the candidate outputs 0.73 ns at revision B. In B1's raw netlist the run registers stand in ``seam_join``, so its
group-stage figure leaves out the 2.2 mm to the slices that the trial measured, and the same holds for the quadrant
count, whose match bits were 0.9 mm from its adders. The admission path now starts at the slices' count registers,
as O2 has it, and is judged at placement.

Written as plain RTL, the carry select of ``runs_dropped`` came out of synthesis as an increment of the upper nine
bits behind the low carry (``runs_dropped[0]`` to ``runs_dropped[15]`` at -1.514 ns raw, against -0.299 ns for B1's
plain sum), because the select between the incremented and the held half is itself an increment by the carry. Kept
selects restore the structure (-0.054 ns).

Every wrapper instance is in the netlist: 51 ``u_candidate_output.g_steer[*].u_late_select.u_select`` (``mux2_1``),
9 ``u_register_block.g_dropped_upper[*].u_carry_select.u_select`` and 4
``u_candidate_output.g_ready[*].u_ready_buffer.u_buffer`` (``buf_4``).

What failed or was not checked
------------------------------

* Revision B1's own targets still take B1's RTL as ``rtl/`` with ``eco/b1/rtl.patch`` applied (``make b1-sources``,
  ``bench-b1``, ``b1-synth`` and the trial's root), and ``designs/lauderet_b1.json`` lists ``rtl/`` files beside the
  patched ones. With ``rtl/`` at revision C the patch no longer applies, so those targets, continuous integration's
  ``b1_sources`` and ``b1_bench_fast`` steps and the ``lauderet-b1`` configuration fail until they read release 2.1's
  commit, as ``make equiv-b1-sources`` does. Revision B's configuration reads ``designs/lauderet.json``, which is now
  revision C's.
* The layout must hold the new kept cells as it holds the revision ties: the floorplan hook sets ``dont_touch`` on the
  ties alone, so repair may still resize or buffer the ``late_select``, ``fanout_buffer`` and carry-select cells. The
  trial's path classes name ``u_seam_join.quadrant_runs``, which now stand in the slices as
  ``u_merge*.quadrant_runs``, and the timing correlation asks for ``u_candidate_output.cand_tdata[16]``, whose register
  is now ``output_data[16]``. None of these was changed here.
* Nothing was placed. The figures above come from synthesis alone, and the trial's classes are still to be read on
  revision C's placed top.
* Mutant survivor 26 needs a proof that ``read_pointer`` stays within 0 to 14, not a test.
* Synthesis warns (FLOW-064) that the kept selects give x from power-up, before the first reset, where the RTL has a
  value. Every run resets first, so no run sees it.
* The tools' step table in ``tools/README.rst`` has no row yet for ``rtl_equivalence.sh``.
