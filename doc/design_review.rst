=========================
Lauderet-TF design review
=========================

The specification was reviewed before design work, and again after it was fixed, by working concrete cases through it by hand.
Only faults with a failing case are listed.
Rows R1 to R10 come from the first reading and rows S1 to S4 from the second, and nothing was run for either.
Every row below was checked against the specification, and each fix is now part of it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - The partition window was 48 bins (384 bits), but the match rule reads bins 32q - 12 to 32q + 41. A valid template with only E[0][7] set and one hit at bin 34 must match at position 31, and partition 0 never saw bin 34.
     - high
     - ``win_hits`` is 512 bits, bins 32q - 16 to 32q + 47. The partition reads indices 4 to 57, and its structure allow-list names the unread outer bins.
     - testbench run test=merge, with offsets -8 and +7 at positions 0 and 31 of every quadrant and across the wrap
   * - R2
     - Fill and frame buffers kept in phi order put about 750 horizontal nets across each seam of the north spine (halo and wrap bins, beat bus, lane-0 broadcast) against about 490 usable tracks.
     - high
     - A ``window_buffer`` above each partition is written from the beat bus, with the halo bins held in both neighbouring buffers. The worst cut carries about 300 nets.
     - top floorplan script (cut counts), top global route
   * - R3
     - With frame N's last beat at cycle 127 (E0), frame N + 1's first beats at cycles 128 and 129 rewrote fill rows 0 and 1 before frame N's window loaded at E4. Frame N was matched with superlayers 0 and 1 of frame N + 1.
     - high
     - Beats sampled at E1 and E2 after an accepted last beat wait in a two-beat skid and reach the fill slices after the frame slices load.
     - testbench run test=spacing, with frames exactly 128 cycles apart, one frame's beats bunched late and the next one's bunched early
   * - R4
     - A frame whose last beat came d < 128 cycles after the previous one waited for the sequencer, and its latency grew to 142 + (128 - d) cycles, 152 at d = 118 and 262 at d = 8. A third frame could overwrite the waiting one.
     - high
     - A frame is accepted only when its last beat comes at least 128 cycles after the previous accepted one. Other frames are dropped and counted as early, and no frame waits.
     - testbench run test=spacing, with spacings of 127, 100 and 8 cycles, and the workload run's latency figure
   * - R5
     - Core reset set the active page to 0, writes to the active page were refused, and a page switch took effect only at a frame start. Without hit traffic page 0 could never be written, and frames scanned its power-up contents.
     - medium
     - A run enable, cleared by core reset. While it is 0, frames are dropped and counted and both pages can be written. The requested page is latched at each frame acceptance.
     - testbench run test=pages, with a core reset during a template load, both pages written and read back, then the run enabled
   * - R6
     - With page 1 requested, a write to page 1 word 0 taken at E1 reached port 0 at E2, the edge at which port 1 reads word 0x80 for the new frame.
     - medium
     - While the run enable is 1, writes to the latched page and to the requested page are refused with PSLVERR.
     - testbench run test=pages, with a write to the requested page in each cycle around a frame start
   * - R7
     - ``apb_rst_n`` cleared the request and the held address and data after the core's first synchronizer stage had caught the request. The core then wrote to a cleared address.
     - medium
     - The held address, data and direction and the reply fields have no reset. An access whose request reached the core completes in full, and any other is not performed.
     - testbench run test=apb_reset, with ``apb_rst_n`` asserted in each ``apb_clk`` cycle of a write and of a read
   * - R8
     - ``core_rst_n`` cleared the acknowledge and reply data after the bridge's first stage had sampled the acknowledge. The bridge completed a read with PRDATA 0 and no error.
     - medium
     - The reply fields are held without reset, and the bridge answers PSLVERR while it sees the core in reset.
     - testbench run test=core_reset, with ``core_rst_n`` asserted in each ``core_clk`` cycle of a read and of a write
   * - R9
     - The macro's Liberty limits ``addr0``, ``addr1`` and ``wmask0`` to a slew of 0.04 ns, and ``sky130_fd_sc_hd__buf_16`` driving one pin gives about 46 ps at the slow corner.
     - medium
     - A buffer beside each such pin, an SDC slew limit that the slow corner meets, and the pins listed as macro pins with that reason. ``wmask0`` is tied high and never switches.
     - sign-off timing, slow-corner slew at the SRAM pins
   * - R10
     - ``addr1[7:4]`` and port 0's side pins faced the die edge, and abutting SRAMs in the south row blocked 26 side pins.
     - medium
     - 40 um gaps between all SRAMs and 30 um strips at the north and south die edges.
     - top floorplan script (gaps and strips), top global route with no overflow at SRAM pins
   * - S1
     - The chip's tree reaches the receiver and the trigger at 6.5 ns, and the block's tree was aimed at 4 ns. The trigger launches ``cand_tready`` at 6.5 ns and it arrives at 11.5 ns, while the block captures at 3.75 + 9.09 = 12.84 ns. That leaves 1.3 ns where sign-off, timing against the block's own clock, allows 4.1 ns. Candidate outputs launch 2.75 ns before the trigger's capture edge, but hold is checked as if the clocks were aligned.
     - high
     - The tree is built for an insertion of 5.9 to 6.5 ns, with the added delay in the trunk. The flat timing script also times the hit and candidate ports against neighbours clocked at 6.5 ns, for setup and hold. The routed top reaches every register and SRAM clock pin at 5.90 to 6.41 ns at the slow corner, with a delay trunk of about 2.5 ns at the root, and the ports meet setup and hold against the neighbours at both corners (at the fast corner the neighbours' latency is scaled as the block's own tree scales).
     - flat timing script, sign-off timing (insertion and skew)
   * - S2
     - A frame is accepted at E0, the run enable is cleared at E20, and word 80 of the same page is then written. The page rules allowed it because the run enable was 0. The write reached port 0 at E82, the edge at which port 1 reads word 80.
     - medium
     - ``scan_busy``, set at E1 and cleared at E130, keeps the latched page refused until the last port-1 read, and STATUS shows it.
     - testbench run test=pages, with the run enable cleared during a scan and writes to the scanned page until ``scan_busy`` falls
   * - S3
     - The asynchronous core reset cleared the port-1 address register at any moment, so its output could change inside the SRAM's setup and hold window. The macro's behaviour is then undefined, and templates that must survive the reset can be corrupted.
     - medium
     - ``reset_sync`` asserts and releases the domain reset on a clock edge, and recovery and removal are timed at every register.
     - testbench run test=core_reset, with frames checked against the model after resets during scans, and sign-off timing (recovery and removal)
   * - S4
     - The top's IR-drop budget of 2.0% was drawn up with no current from the partitions.
     - medium
     - No change to the budget. The case held: the first sign-off runs of the top loaded each partition with no power, because its timing view carries none. The top's configuration now loads each partition with the power of its own sign-off run (9.61 mW), and the project's summed IR script adds the two levels' drops, checks the sum against 3%, and fails when the top's macro power lacks the partitions.
     - sign-off IR drop at both levels, summed IR script

Each failing case of S1 to S4 holds when worked through the specification as it then stood.
S1 also applies to the hit inputs, which lose the same 2.75 ns of setup (2.7 ns left against 5.5 ns in sign-off).
The hold risk of S1 is reduced but not removed by the new target, because a tree at 5.9 ns still launches the candidates up to 0.6 ns early, and the flat timing script is where that shows.

The readings found the following sound: the cycle budget with frames exactly 128 cycles apart, the template and candidate widths, the SRAM read path (about 3.4 ns left after the falling-edge read, an estimate from the typical view with a 10% derate), the broadcast of up to 2.6 mm (about 2 to 3.6 ns against 5.45 ns at the slow corner), the partition area and edge pins, the clock insertion estimate (3.1 to 3.5 ns), the SRAM power (about 4.2 mW against 4 mW, an estimate) and the cell counts against what sign-off can run.

Dead-sector mask and power feed
===============================

The plan of the dead-sector mask ECO, with the changed paragraphs on the power feed and the clock tree, was read again against the frozen design as built.
Rows E1 to E4 come from that reading, and nothing was run for it.
Rows C1 to C4 come from reading the constraints, grid script and run records of the frozen sign-off.
The ECO's layout steps and the checks named for them in this section and the next two (the ECO script, ``make eco-cells``, ``make eco-clock-range`` and ``make checks-eco``) left the build with revision B, and release 1.2's commit, d9df711, builds them.
``make eco-rerouted`` and ``make eco-clock-shift`` remain for metal-only changes.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - E1
     - Frozen leaves arrive at 5.90 to 6.42 ns at the slow corner. A clock gate hung on a leaf buffer's output with 32 flip-flops and their wire adds 0.62 to 0.70 ns, so the mask flip-flops would arrive at 6.62 to 6.70 ns, past the 6.5 ns limit, with a skew of up to 0.80 ns.
     - high
     - Each new gate takes its clock from the input net of a north-west leaf buffer, in parallel with that buffer, and drives at most 16 flip-flops. The ECO script picks each tap from the extracted arrivals and fails if a new flip-flop lands outside the frozen range.
     - ECO script, route step, and ``make eco-clock-range``; flat timing and the clock tree check on the ECO database
   * - E2
     - Frame N is accepted at E0, and frame N + 1's beats 0 and 1 wait in the skid (sampled at E1 and E2) while rows 2 to 6 load at E4 to E8. A mask change that acts on loads from E7 gives rows 2 to 4 the old mask and rows 5, 6, 0, 1 and 7 the new one, which no rule by superlayer predicts.
     - medium
     - The mask is ORed at the input register's output, ahead of the skid and the bus select, with the superlayer taken from the beat count, so the skid holds beats that are already masked.
     - top testbench runs test=mask_timing and test=dead_sectors (writes in each cycle around an accepted last beat with skid beats)
   * - E3
     - With the run enable 0 and mask M0, beat 0 of frame F is sampled at cycle 100, the mask is written to M1 at 110, the run enable is set at 130 and beats 1 to 7 come at 140 to 146. F is accepted with superlayer 0 under M0 and the rest under M1.
     - medium
     - An active copy of the mask is loaded as beat 0 leaves the input register, and beat 0 is masked with the written copy, so every frame uses one mask and writes may come at any time.
     - top testbench runs test=mask_timing and test=dead_sectors (writes in each cycle of frames with idle gaps, the run enable changed between beats)
   * - E4
     - The hit receiver abuts the west edge, so no ring can join the met5 strap ends there. Fed from the east ends alone, met5 drops about 2.2% at 71 mA a rail, and feeding both ends would understate the drop about twice.
     - low
     - The top's drop analysis feeds only the met5 strap ends on the east edge and the met4 strap ends on the north and south edges, found by query from the final grid, and the integration notes state that feed.
     - top sign-off drop analysis with those sources; summed drop check
   * - C1
     - The top's grid made every met5 strap a block pin, so the drop analysis fed each strap along its whole length and gave 0.054%, which says nothing about the grid.
     - medium
     - Fed only at the strap ends (E4), the frozen grid of 1.6 um met5 straps dropped 0.88% and overloaded a via4 beside an SRAM pin (2.49 mA on one cut). The met5 straps are now 3.2 um wide and take two cuts on every met4 strap or pin. The partition is fed at the via points of the top's straps on its pins, and the summed check also holds every strap, rail and via to the technology's current limits.
     - sign-off drop analysis at both levels; summed drop and current check (record Closure of the frozen design)
   * - C2
     - The SRAM's typical-only view was derated by 10% each way, while the kit's own cells slow down by a factor of 2 to 3.3 from the typical to the slow corner.
     - medium
     - Derates of 3.35 late and 0.59 early, from the kit's own flip-flop, buffer and setup arcs, on every SRAM delay and setup check at every corner (specification, section SRAM derates).
     - sign-off timing at both corners, flat timing
   * - C3
     - Seven mutants survived, each only reasoned to be harmless.
     - medium
     - Two are killed by new partition runs and five are proved equal under the input rules (section Surviving mutants).
     - runs mutants_partition and mutants_top, make proofs
   * - C4
     - The specification and the README gave different cell totals for the frozen design, and the size row did not give the corrected plan.
     - low
     - Each total is given once with the run that made it and what it counts, and the planned size is corrected to about 74,000 cells.
     - specification, section Size

In releases 1.1 and 1.2 the ECO testbench's runs test=mask_timing and test=dead_sectors passed on the patched RTL, and the ECO netlist was proved equal to it.
In revision B the mask is part of the RTL, and the same two runs are runs of the top testbench.
E1's check passes on the ECO database of the fourth layout attempt: the 240 new flip-flops arrive at 6.217 to 6.328 ns against the frozen 5.841 to 6.335 ns, with each gate's registers packed beside its leaf and the taps routed at double spacing; the north-west has only four ungated leaf input nets, so the 30 gates share them. Insertion through both levels is 6.364 ns at most and skew 0.514 ns, within 6.5 and 0.8 ns (record Dead-sector mask ECO).
E4's feed passes at both databases (0.596% at the ECO top).

ECO cell count, clock range and rerouted nets
=============================================

Rows D1 to D3 come from reading the ECO record, its sign-off figures and the record of release 1.0 against the specification.
Nothing was run for the reading itself.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - D1
     - The plan estimated about 600 cells added from the logic alone. Its own placement (the mask in the north-west, no net through the middle channel) sends about 70 nets 2.5 mm round the west end of the partition row, each needing a strong driver and a repeater, and the reset tree of the 240 new registers, hold on the new chain links and the repair on routed wires add more. The goal of at most 800 failed at 867 after four layout attempts, on a database that meets every target.
     - medium
     - The planned count is about 870, derived by group in release 1.2's specification (section Cells and place). The goal on cells added is at least the logic (642) and at most 1,000, which still catches lost logic and a runaway repair. The ECO layout was not changed for it.
     - ECO sign-off, goal ``cells_added``; ``make eco-cells``
   * - D2
     - The specification gave the frozen clock range as 5.90 to 6.42 ns, the RTL-freeze figure, while the ECO's arrival check uses 5.841 to 6.335 ns, measured after closure.
     - low
     - The specification gives the measured range once, with the step that measures it.
     - ECO clock step and ``make eco-clock-range``
   * - D3
     - The ECO rerouted 3,077 nets for 867 added cells, and the record did not say how many were frozen nets or why the router moved them, which a later metal-only change needs to know.
     - low
     - The count is split into new and frozen nets, with the layers, regions and cause, from the existing frozen and ECO databases (record Dead-sector mask ECO, section Rerouted nets).
     - ``make eco-rerouted``

D1's goal passes in the ECO's sign-off run on the files of commit f7e9193, at 867 cells added (SIGNOFF PASS, record Dead-sector mask ECO).
D2's range is the one that the ECO's clock step measures, and its arrival check passes (6.217 to 6.328 ns for the new flip-flops).
D3's split is 866 new nets, 266 frozen nets changed on purpose and 1,945 frozen nets moved by the router, 1,775 of them by the clock step's trial routing (record Dead-sector mask ECO, section Rerouted nets).

ECO disturbance, frozen clock pins and mutants at the release bars
==================================================================

Rows F1 and F2 come from the rerouted-net split and the flat clock arrivals of release 1.1's ECO database, and row F3 from the sign-off mutant check at the release bars.
The fixes of F1 and F2 rebuilt the ECO database from the same frozen final database and the same added logic, and each row is covered by the runs named.
F3 was closed on reading release 1.2, with the decision given in its row.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - F1
     - The clock step routed every changed net in detail to measure the taps, dropped the trial wires of the data nets and kept the frozen wires that the router had moved round them. 1,775 frozen nets with unchanged pins were moved so, 1,441 reached the final database, and 805 moved frozen nets ended more than 50 um from any added cell or new wire.
     - medium
     - The clock step writes its database before its trial routing, so nothing of the trial is kept. No net gets double spacing. The route step routes each changed net once with every frozen net held, which stops the router from curing antenna faults on frozen nets into the partitions far from the change.
     - ``make eco-rerouted``, which fails on a frozen net with unchanged pins moved farther than 50 um, in ``make checks-eco``
   * - F2
     - The ECO moved frozen clock pins. The gates hung on the input nets of leaf buffers that also feed frozen registers, which added up to 97 fF to those nets and delayed the registers behind them by up to 0.26 ns, and the skew through both levels rose from 0.493 to 0.514 ns.
     - medium
     - The gates hang on four new clock buffers, each in parallel with the frozen driver of its leaves, and the frozen nets that feed them keep their wires. The skew aim of 0.5 ns is still missed by coupling onto the latest SRAM clock's path (record Dead-sector mask ECO, section Release 1.2 rebuild).
     - ``make eco-clock-shift``, ECO clock step
   * - F3
     - At the release bars the partition's own testbench counts for neither coverage nor mutants, and three mutants of the partition's general draw survive there in ``match_accumulator`` (16, 26 and 31). Only the partition testbench kills them.
     - low
     - No test outside the input rules is added, because no top-level run within them can kill these mutants. None changes an output of ``lauderet``. Draw 31 loads position 13 only in a reset or between frames, and draws 16 and 26 change the template number of a position without a match, which no run's range holds. A comparison of the original and each mutant top on random legal stimulus (400 frames on each of 3 seeds, outside the repository) found no difference at the top's ports. The proofs in formal/ are the covering check instead, each proving its mutant equal where the top takes the partition's results (section Surviving mutants). Sign-off does not read the proofs, so its mutant check still lists the three, and the release figures stay 90% and 85%.
     - proofs take_valid, empty_address and address_select (``make proofs``), each with a bad proof that fails on a changing mutant (``make proofs-bad``)

Release 1.2 and revision B
==========================

Rows G1 and G2 come from reading the records of release 1.2, the ECO record's section on its rebuild and the mutant proofs, and carry no severity.
Rows H1 to H5 come from a review of the specification's revision B and metal-only sections against the design as built, in which concrete cases were worked by reading.
Nothing was run for either.
Each finding was checked against the records, the flow scripts and the kit's views, and each fix is now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - G1
     - The rebuilt ECO of release 1.2 still moved every frozen clock pin later, by 1.4 to 158 ps, and 1,001 of them by more than 50 ps (532 in ``u_hit_input`` and 428 in ``u_window0``). They lie behind the frozen nets that feed the new clock buffers and the new wires that couple onto them. The skew through both levels stayed at 0.511 ns after five recorded attempts, because an ECO on every layer cannot build the tree round its own registers.
     - not rated
     - Release 1.2 keeps it open. Revision B has the mask in the RTL, so the tree is built with the mask's flip-flops as sinks, and the skew of 0.5 ns through both levels becomes a target (specification, section Clock tree).
     - the flat timing script's clock check at 0.5 ns, and ``make eco-clock-shift`` on revision B's final database (skew 0.498 ns on the layout of commit 70644d5)
   * - G2
     - The frozen base had no spare cells, so any later fix had to place new cells and change every mask, as the dead-sector ECO did.
     - not rated
     - Revision B adds spare islands to both levels within 150 um of every logic cell, with the spare flip-flops on the clock tree and in the scan chains (specification, section Spare cells).
     - ``make spares``, which fails where a level has no spares and fails on release 1.2's top
   * - H1
     - Release 1.2's route step held every frozen net by dont_touch, and the router still moved 555 of them, taking 81 met4 segments and one met5 segment. Its routed repair also added cells. A metal-only change built that way changes the via3, met4 and met5 masks and adds cells, so the frozen check on the base and kept layers fails.
     - high
     - A metal-only change is routed in a scratch session from the base's DEF, with every untouched net special, the changed nets on met1 to met3 alone, and the wiring spliced back. Repair only chooses spares.
     - revision B1: sign-off's frozen check of ``lauderet-b1`` with base_layers and the layers via3, met4, via4 and met5 kept, and ``make eco-rerouted``, which finds 25 nets rerouted (8 new, 17 changed on purpose) and no base net moved
   * - H2
     - A control bit from the register block (south centre) to the hit input (north-west) runs about 2.3 mm round the west end of the partition row on met1 to met3. At the slow corner a single ``buf_4`` keeps the flow's slew margin up to about 0.085 pF, about 450 um, and a met3 run into one gate input breaks the antenna ratio beyond about 457 um, with no diode to add. Four such bits need about 20 buffers from the 8 to 10 islands on the way.
     - high
     - Top islands carry two ``buf_8``, which reach about 900 um each, and every island carries a ``diode_2``. The specification states the reach of the mix (section Metal-only changes).
     - ``make spares``, which lists the ``buf_8`` and diodes within reach of every logic cell. Revision B1 drives its mute net about 420 um through a spare ``buf_8`` into a spare ``diode_2`` at the admission mux, with sign-off's antenna check passing
   * - H3
     - A 150 um diamond covers at most 45,000 um\ :sup:`2`. The north spine (2,740 x 208 um) alone needs at least 14 islands and the south spine with the central gap at least 21, before the row ends and the extra sites, so the 35 top islands then planned could not reach every cell. A covering layout in staggered rows needs about 56.
     - medium
     - The plan was raised to about 60 top islands and 12 a partition, about 1,700 spare cells in all. The layout has 145 top islands and 3,040 spare cells (``make spares`` on commit 70644d5), because the plan counted only the spines, the central gap and the row ends. The edge strips, the SRAM gaps and the ends of the SRAM rows take about 40 islands more, and covering every row, not only the cells placed so far, takes the rest.
     - ``make spares``, which fails where a logic cell has no island centre within 150 um
   * - H4
     - An island is about 134 um\ :sup:`2`. Fifteen add 2,008 um\ :sup:`2` to a partition core of 243,171 um\ :sup:`2`, taking the cells from 145,508 to 147,516 um\ :sup:`2`, 60.66%, over the cap of 60.5% then planned.
     - low
     - Twelve islands cover the 529 x 460 um core within 150 um, and the cap is 60.7% with spares. The partition starts at 60.58% with its islands (59.91% without).
     - the partition's floorplan, which holds the starting utilization with spares to 60.7%, and its layout check, which fails above that or on any island count but 12
   * - H5
     - With every spare flip-flop on ``core_clk``, the bridge's spares sit in a ``core_clk`` chain. A fix in the bridge that moves one onto ``apb_clk`` would make that chain cross clock domains and leave an unbalanced ``apb_clk`` sink.
     - low
     - The island beside ``apb_bridge`` has its flip-flops on ``apb_clk``, in the APB chain, which then holds 91 flip-flops (89 and 2 spares).
     - the scan shift check through every chain, with the APB islands' flip-flops counted in the APB chain, and ``make spares`` by clock

H1 and H2 are covered by revision B1, the first metal-only change (next section).

The review also noted that the frozen tree's earliest sink was 5.841 ns, below the 5.9 ns that the clock tree was built towards.
Revision B's targets are insertion within 6.5 ns and skew within 0.5 ns, and the lower figure describes how the tree is built.

The review found the following sound: IDENT's revision field (0x4C54_0112 fits, because bits 7:4 of 0x4C54_0102 are zero, and re-tying it to revision 2 moves two bits, each on its own tie cell, in mcon and met1), the layer names, the mask's write timing with the skid holding masked beats, scan with the top's stitcher sorting flip-flops by clock source, the top spine area with the islands, the planned spare count, the partition's reach with 12 islands, and a local change of about 10 gates and 2 flip-flops.

Release 2.0 and revision B1
===========================

Rows J1 to J5 come from reading the release 2.0 records, the revision B layout and spare-cell records, the pending list, the README and the routed pictures.
Rows K1 to K5 come from a review of the specification's revision B1 section against revision B as built, in which concrete cases were worked by reading the RTL, the constraints, the flow's spare script, the records and the kit's technology LEF, and nothing was run.
Row L1 comes from reading revision B's sign-off timing reports while the excerpts of J2 were made.
Each finding was checked against the lines or reports that it cites, and each fix is now part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix or decision
     - covering test or run
   * - J1
     - ``make check-layout-final`` lost every chain of the top after 1 to 259 flip-flops on the routed layout, and continuous integration ran it on the partition alone, so the top's final chains were judged only by the scan shift simulation.
     - not rated
     - The cause was the check's tracer, which passed only buffers and delay cells. Timing repair in the clock-tree stage puts inverter pairs on 87 scan links of the top (178 inverters), and the tracer stopped at the first; it also took ``bufinv`` for a buffer. The tracer now passes both kinds of cell and carries the inversion through each link, failing a link that inverts. The design is unchanged.
     - ``make check-layout-final LEVEL=lauderet``, which follows all 9 chains (9,981 flip-flops) of revision B and of B1, in continuous integration and in ``make checks`` (``check-chains-final``); ``make check-layout-final-bad`` fails on a cut scan input and on an inverter put into a link
   * - J2
     - No excerpt of revision B's sign-off timing was committed, and the routed pictures were 480 pixels wide, too small to see the strips, the islands or the overflow.
     - not rated
     - ``make timing-excerpts`` writes the worst path of each check from a sign-off run's own reports to runs/excerpts, and ``make picture-wide``, ``picture-area`` and ``picture-net`` draw 1,600-pixel pictures, close views of a box with the congestion report's gcells marked, and one net's route.
     - runs/excerpts for the partition, revision B and B1; runs/lauderet_routed_wide.png, runs/lauderet_south_strip*.png, runs/lauderet_b1_routed_wide.png and runs/lauderet_b1_net_b1_mute_buffered.png
   * - J3
     - The top's thinnest setup margin was +0.009 ns and the skew through both levels 0.498 ns against 0.5 ns, so a metal-only change that loads the reset tree or couples onto a clock could break either.
     - not rated
     - B1 takes its register's reset from a leaf whose loads keep at least 30 ps of recovery slack, keeps new wires a track from clock wires, and reports both margins beside revision B's. A reset tree with margin belongs to the next base-layer revision.
     - B1's sign-off and ``make eco-clock-shift``, with the figures in the README beside revision B's
   * - J4
     - The plan estimated about 60 top islands and 1,700 spare cells, and revision B holds 145 and 3,040, because the edge strips, the SRAM gaps and the rows' ends need islands of their own.
     - not rated
     - The estimate is corrected in the specification (section Revision B1). No target changes.
     - ``make spares``
   * - J5
     - The top's global route still ends with 13 gcell edges over at the whole route and 200 after the repairs' incremental routes, and the chains spread 4.9%. A metal-only change can reach neither.
     - not rated
     - Both stay open for revision B's base layers, in the pending list and the README.
     - the flow check and the placed-layout check, which let exactly these figures stand
   * - K1
     - Keeping li1 in the frozen check fails every change of a pin connection: each mcon via holds a li1 shape on its cell's pin, so re-tying an IDENT bit removes one and adds another.
     - high
     - The kept layers are via3, met4, via4 and met5. li1 is held by base_layers, because the cells do not change and nothing is routed on it.
     - sign-off's frozen check of ``lauderet-b1`` (base_layers, pins, pin_order, outline; via3 to met5), with no except
   * - K2
     - Routing each changed net whole on met1 to met3 deletes its base wiring on via3 and met4, and a rerouted reset leaf retimes every load on it.
     - high
     - Every base shape of a changed net stays. Each branch is routed in the scratch session to a short pin placed on the net's own met1 to met3 wiring, 1 um clear of its vias, and only the stub to a cut pin is removed. The islands' tie nets, whose wiring runs along the spares' pins, are also cut over each used pin and joined again the same way; two short pieces of them with no room for a pin are routed anew.
     - the frozen check, and ``make eco-rerouted`` with no base net moved
   * - K3
     - The plan counted empty frames as muted, though ``frame_start`` rises only for a frame with runs, so a model and testbench written from it would count frames that the netlist never sees.
     - medium
     - A frame with no run sends nothing and is not counted, muted or not.
     - the top run test=mute against the model, which also kills a ``seam_join`` mutant that survives on revision B
   * - K4
     - In revision B, CONTROL gives a constant 0 to reply bit 2 and ``register_word`` 1 also decodes DEAD_SECTOR1 (0x0044), so mute ORed in after the mask select would show in DEAD_SECTOR1 and in template replies.
     - medium
     - Mute joins bit 2 of the register value ahead of the mask select: a spare ``a21oi`` takes the place of the STATUS term's nand2 in the register value's OR, with (mute, CONTROL addressed, not the mask space) from a spare ``nand2`` and ``nor2``.
     - test=mute, which reads CONTROL, DEAD_SECTOR1 and a template word while muted, and equivalence of the patched netlist with B1's RTL
   * - K5
     - The spare's reset pin and a branch of up to 150 um add about 0.02 to 0.03 pF to a reset net, and a tap upstream of the worst recovery endpoint could slow every load below it.
     - medium
     - The patch takes the leaf of the core reset tree nearest the register whose every load keeps at least 30 ps of recovery slack and which does not feed the worst recovery endpoint: ``net9732``, 14 loads, least recovery slack 6.480 ns in revision B.
     - B1's sign-off recovery slack beside revision B's
   * - L1
     - The records of release 2.0 gave the top's +0.009 ns as the recovery of the core reset at an SRAM select register. Sign-off's reports show it is setup, from SRAM 6's read data to ``u_template_bank.g_port[6].word[18]``, and that recovery is +3.243 ns at worst (to ``g_port[8].select``).
     - not rated
     - The README and the records now give both figures as sign-off reports them. J3 and K5 still stand: the setup margin is the thin one, and the reset tap is chosen as K5 asks.
     - runs/excerpts (setup and recovery in ``func`` at the slow corner)

Release 2.1 and revision C
==========================

Rows M1 to M4 come from reading the release 2.1 record, the revision B1 record and patch script, B1's configuration, the committed worst-path excerpts, the pending list, the README and the wide pictures, and nothing was run for them.
Rows N1 to N5 come from a review of the specification's revision C section against the project as built, in which concrete cases were worked by reading the RTL, the testbench, the constraints, the records and the sign-off excerpts, with small calculations, and no flow or simulation was run.
Each finding was checked against the lines or reports that it cites.
Where the covering run belongs to revision C, whose RTL and layout are not built yet, the last column says so.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix or decision
     - covering test or run
   * - M1
     - The top's thinnest setup is a port-0 read: SRAM 6's ``dout0[18]`` reaches ``g_port[6].word[18]`` through eight repeaters (3.05 ns) on a half-cycle path. The edge strips hold registers out, so each south SRAM's pin and capture registers sit in the central gap and about 150 port-0 nets funnel into it at the strips' inner ends, where the 13 overflow edges lie. The specification's read margin (1.86 ns on port 1) does not hold on port 0.
     - not rated
     - Revision C puts each SRAM's port-0 pin registers and read capture register in a group at its west end, with the request bus and the OR chain in the spines (row N1). The placed trial at 8.0 ns of B1's RTL on revision B's floorplan measured the reads as they stand: port 0 +0.454 ns at worst with 63 of 288 bits under the 1.0 ns that revision C keeps, and port 1 at least +1.478 ns (estimates).
     - runs/revision_c_trial.rst for today's paths; revision C's read-path slack and overflow figures will cover the fix
   * - M2
     - One path's slack differs by 0.1 to 0.24 ns between the flow's own timing, flat timing and sign-off (SRAM 6's read +0.009 ns at sign-off against +0.110 ns as flat timing's worst; ``fifo_dropped`` +0.051 ns in the flow and about +0.2 ns at sign-off on B1), so a flow that closes to its own figure has no known margin at a faster clock.
     - not rated
     - ``make timing-correlation`` times the worst endpoints of each final layout in the three engines, and the flow's session again on sign-off's extraction. At revision B's top the flow reads at most 0.123 ns above sign-off, all of it extraction (the two extractors differ, and sign-off sets via resistances); the reference register of the port budgets and the partition's view against its netlist explain the rest. Revision C's flow closes the top's setup to +0.13 ns in its own timing until the same comparison on its own layout gives a figure.
     - runs/timing_correlation.rst on the partition, revision B and B1 (release 2.1's build); the same comparison on revision C's final layout
   * - M3
     - The top holds 23,240 repair cells beside 18,798 logic cells, and nothing split them by kind or named the nets that take most.
     - not rated
     - ``make cell-groups`` splits the repair cells by the step that inserted them, holds each count to the step's own log lines, fails on a repair cell of no known kind, and names the largest shares: timing buffers 42.5% (the template broadcast takes 1,702), slew buffers 26.9%, hold buffers 21.2% (the partition results and the window rows).
     - ``make cell-groups`` and ``make cell-groups-bad``; runs/repair_cells.rst
   * - M4
     - In the working build of B1 the partition's GDS was written again after its sign-off, and the top's levels and LVS checks failed until the partition was signed off again, because nothing tied the top's sign-off to the partition files that the partition's run had judged.
     - not rated
     - ``make signoff-partition`` keeps a digest of every file that the partition's sign-off judges and the top reads, and signs the partition off again when any of them differs; each top's sign-off runs it and then ``make check-partition-signed`` before its own run. A GDS streamed again from the same layout differs in its time stamp, and the hold catches it.
     - ``make check-partition-signed`` and ``check-partition-signed-bad``; runs/partition_signoff_hold.rst
   * - N1
     - Port-0 registers in the edge strips would repeat a placement that already overflowed: the frozen top and revision B's first layouts overflowed by 31 to 190 gcell edges in the strips, and 75 port-0 nets are about 60% of a 31 um strip's tracks before clock, scan and repair wiring.
     - high
     - Register groups at each SRAM's west end (row ends, gaps), strips closed to registers, request bus and OR chain in the spines and dropped through the gaps (specification, section Revision C).
     - revision C's placed and whole global-route overflow against revision B's 13 edges, and its port-0 read slack; the trial gives the placed figures of today's placement at 8.0 ns
   * - N2
     - The testbench could not pass at 8.0 ns: every mute sweep failed with "no phase to align it to", because the sweep window held no phase of the two clocks, and a template access can take 5 wait states at 8.0 ns against the 6 to 9 that the bench and the interface required.
     - high
     - The interface gives the wait states of each grade with their derivation from both clocks, and the testbench derives its wait-state bounds and sweep window from both periods. At 9.09 ns every bound and the window equal the earlier ones, printed by a run before and after the change, and every sweep starts at the cycle that it started at before. The bench also holds each transfer to the exact wait states of its phase, with back-to-back transfers and five real phases, checks each sweep's deciding offset on its own, and checks the candidate stream from the first core reset on and ``cand_tvalid`` low for 142 cycles after each. A run of its own takes every status counter through its carries, since revision C may restructure them.
     - revision B's 12 runs and B1's 13 at 9.09 ns and at 8.0 ns, in the Verilator build and the four-state simulator, and the partition's 6 at both periods; sign-off's bench, coverage and mutant checks on the partition, revision B and B1 with the release 2.1 figures (runs/testbench_two_grades.rst)
   * - N3
     - ``cand_tready`` has the same 5.0 ns outside as the candidate output and had +0.254 ns at sign-off at 9.09 ns, so it loses the whole 1.09 ns at 8.0 ns, and registering it or delaying the stored count would change a port cycle or which frames fit at E137.
     - high
     - Output and pointer registers at the east pins, two or more buffered copies of ``cand_tready``, a late select in front of each steered register behind a wrapper that synthesis keeps, flip-flops without reset for ``cand_tdata`` and ``cand_tlast`` where the reset costs (kept zero by an AND with ``cand_tvalid``), and a later clock for this stage within the skew target. The trial measured -0.823 ns at placement and -1.32 ns against the neighbour clock; synthesis had turned the select between prepared next states into six gates.
     - the trial at 8.0 ns (runs/revision_c_trial.rst); revision C's placed and signed-off port figures
   * - N4
     - Both grades' tops would read one partition run: the partition's macro entry in the top's shared configuration part names no report, so ``lauderet_c`` would pass its levels check on the 110 MHz partition run, and the shared part fixes the partition's power at 9.85 mW (about 11.2 mW at 8.0 ns).
     - medium
     - A configuration part per grade naming that grade's partition run and power, and each grade's partition signed off before its top (specification, section Revision C). The hold of row M4 already makes the 110 MHz top wait for the partition's sign-off of the files that it reads.
     - ``lauderet_c``'s levels check on ``match_partition_c``'s run, and the summed drop at each grade, once revision C's configurations exist
   * - N5
     - Revision 3's vectors could not equal revision 2's: the frames and mute runs read IDENT and expect 0x4C54_0122, and without revision 3 files the bench falls back to revision 1's, which expect 0x4C54_0112 and a CONTROL read of 1.
     - low
     - The model and the vector generator take revision 3 (0x4C54_0132), and its files differ from revision 2's only in the IDENT replies, in bits 7:4. Revision 3's testbench package is a new file.
     - ``make check-revision-vectors`` (11 runs compared, 3 IDENT replies differ) and ``check-revision-vectors-bad``, which finds a fault planted in each of five runs and none in the good one

The review also found sound: the ``win_hits`` paths inside the partition at 8.0 ns, the SRAM read budget with the capture register beside the pins, the fixed four-stage port-0 pipeline, recovery at both levels, the broadcast, results and port registers, register-space wait states, scan shift and latency in cycles, the 110 MHz grade on the same database, the insertion and skew targets, and the summed drop.
It could not check the merge and seam-join paths, the partition paths between +1.004 and +1.09 ns at 9.09 ns, or the hit input against the neighbour clock at 8.0 ns, and the trial measured them: the merge and seam-join paths pass at placement by 32 and 35 ps only, the partition paths keep +0.508 ns or more, and the hit input keeps +2.202 ns.

Surviving mutants
=================

The mutant check at RTL freeze left seven survivors, each only reasoned to change no output.
Each is now killed by a partition testbench run or proved equal to the original design at every output, from a power-up state shared by both designs, under the specification's input rules.
At the release bars the partition testbench does not count, and three mutants of the partition's draw survive there (16, 26 and 31). Each is also proved equal at the outputs that the top takes from the partition.
The kills were confirmed by the sign-off mutant check itself, in runs mutants_partition (``signoff run signoff/match_partition.toml --only mutants``) and mutants_top (the same for ``signoff/lauderet.toml``), both on the default draw.

.. list-table::
   :header-rows: 1
   :widths: 12 30 10 48

   * - draw, number
     - change
     - outcome
     - covering run or proof
   * - partition 16 (all)
     - ``any_lane[5]`` stuck at 1 as the select of position 5's template number
     - killed at the partition, proved where the top reads it
     - partition testbench run test=late_start, in run mutants_partition. Frames begin at a later word, so a position without a match must still read template 0. At the release bars that run does not count, and proof address_select shows that only a position without a match differs, which the merge slices never read.
   * - partition 26 (all)
     - bit 3 of position 17's template number without a match inverted
     - killed at the partition, proved where the top reads it
     - partition testbench run test=late_start, in run mutants_partition; proof empty_address, for the same reason as draw 16.
   * - partition 31 (all)
     - bit 13 of the valid and lane term in ``take`` stuck at 1
     - killed at the partition, proved at its ports
     - partition testbench run test=held_tokens, in run mutants_partition; proof take_valid. The extra loads come only in a reset or between frames, and the next frame's first template loads every position again before ``res_done``.
   * - partition 96 (control)
     - ``port_valid`` in ``template_input`` never reset
     - killed
     - partition testbench run test=held_tokens, in run mutants_partition. The tokens and a catch-all template are held high through each reset and dropped at its release, and nothing may be folded.
   * - partition 95 (control)
     - ``port_first`` stuck at 1 in the entry window's load
     - proved
     - proof entry_load. The mutant reloads the entry window with every template of a frame, and ``win_hits`` is stable for the whole frame, so each reload writes the value already held.
   * - partition 107, top 91 (control)
     - ``template_valid`` in ``template_input`` never reset
     - proved
     - proof template_valid, with every input free but the reset. Only the match bits differ, in the second cycle of a reset, and no output takes them then. A testbench cannot kill it within the rules, because it needs a reset of a single clock edge.
   * - top 106 (control)
     - ``match_valid`` in ``u_partition1`` stuck at 1
     - proved at the partition
     - proof match_valid. At the first edge of a reset the mutant loads the held template and class from the last match bits, and the next frame's first template loads every position again before ``res_done``. A simulator run of the partition testbench on this mutant fails test=reset_keep and test=held_tokens, where the change shows at the partition's own ports.
   * - top 99 (control)
     - the OR of quadrant 2 in ``frame_has_runs`` stuck at 1
     - proved at the seam join
     - proof frame_has_runs. A frame without a run then asks for admission with no candidates, which only sets the admission flag, and the next frame with a run sets it again before any of its candidates arrive.

``make proofs`` runs the seven proofs from the include ``formal/formal.mk``.
Each proof builds the mutant from the RTL at run time, places the original and the mutant side by side, starts both from one unknown state and compares their outputs in every cycle.
Every register pair that the mutant cannot split is also asserted equal, so that k-induction (smtbmc with z3, 6 cycles) closes the proof.
The seam join proof runs on abc pdr instead, because the 128-cycle frame spacing lies beyond any practical induction depth.
Every reset is held for its minimum of 35 ``core_clk`` cycles, starting at power-up.
The other rules are taken from the Lauderet-TF interface, section Partition ports, and from the frame timing of the specification, as follows:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - proof
     - compared
     - input rules besides the reset
   * - template_valid
     - ``match_partition``, every output
     - none
   * - entry_load
     - ``window_shifter``, fed by one ``template_input``
     - templates come in frames from ``tpl_first`` to ``tpl_last``, and ``win_hits`` is stable from the first template's port register to the last one's
   * - match_valid
     - ``match_partition``, ``res_done`` and ``res_match`` in every cycle, ``res_template`` and ``res_class`` when ``res_done`` is high
     - frames as above, with ``tpl_first`` and ``tpl_last`` only beside ``tpl_valid``, as the sequencer drives them
   * - frame_has_runs
     - ``seam_join`` and ``candidate_output``, every output
     - the merge slices' capture of ``res_match`` on ``res_done`` is modelled, the slices' best-template inputs are free, and ``res_done`` pulses are at least 128 cycles apart
   * - take_valid
     - ``match_partition``, as for match_valid
     - as for match_valid
   * - empty_address, address_select
     - ``match_partition``, ``res_done`` and ``res_match`` in every cycle, ``res_template`` and ``res_class`` at the positions whose ``res_match`` bit is set when ``res_done`` is high
     - none

The two top survivors are proved on a part of the top, not on the top itself.
Proofs empty_address and address_select rest on the merge slices, which read a position's template and class only inside a run, and a run holds matched positions alone.
The step to the top rests on its connections: the merge slices take a partition's results only through capture registers enabled by ``res_done``, and ``seam_join`` sees a new frame at most once every 128 cycles, because accepted frames are at least 128 cycles apart and all take the same time to reach it.
``make proofs-bad`` runs each proof's harness on a mutant that does change an output, comparing the outputs alone over 45 cycles from power-up, and passes only when an output comparison fails.
The sign-off check still lists the proved mutants as survivors, since its own proof cannot use these input rules.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - mutants caught, all
     - mutants caught, control
   * - partition, at RTL freeze
     - 96.7%
     - 85%
   * - partition, run mutants_partition
     - 100.0%
     - 90.0%
   * - top, at RTL freeze
     - 100%
     - 85%
   * - top, run mutants_top
     - 100.0%
     - 85.0%

Revision C after the placed trial
=================================

Rows O1 to O4 come from a review of the plan's placement of revision C's units, made after the placed trial by
reading the trial's record, the RTL, the specification and the earlier layout records, with no flow run. Each was
checked against the figures that it cites, and each is covered by revision C's own placement and sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 31 18

   * - id
     - failing case
     - severity
     - fix or decision
     - covering test or run
   * - O1
     - The register block's traffic to the hit input (the written DEAD_SECTOR copy's 128 bits to the active mask and the frame counters' read data) was planned through the middle partition channel, whose 129 vertical tracks already carry 87 port-0 nets.
     - high
     - The narrow channels are closed to vertical wiring, and the DEAD_SECTOR copy and the frame counters stand with their read selects at the partition row's south-west corner, so that about 70 nets run along the south spine to the register block and the copy's bits climb the row end to the active mask. With the copy in the central gap, 240 nets took the row end and the north-west corner overflowed; with it at the hit input, the register reads made a round trip and the hit input's cut overflowed (record Revision C top layout).
     - revision C's whole and last global routes (4 and 2 gcell edges over, against revision B's 13 and 200) and the tries in runs/revision_c_top_layout.rst
   * - O2
     - Moving the quadrant run count into its slice gains nothing unless its register moves, and then the wire lands on the admission path at E137.
     - high
     - Each slice registers its quadrant's count at E136, with the bit from the quadrant below entering at the last adder, and ``candidate_output`` prepares ``fits`` for each saturated count, so that only the counts cross to the admission select (record Revision C RTL).
     - the locked testbench's frames, mute and counters runs at both periods; revision C's merge, seam and admission paths at sign-off (none among the worst paths)
   * - O3
     - The exclusive regions collide with SRAM 6's port-0 group and with the spare islands, which are made after global placement outside every region.
     - medium
     - The register block's region ends 10 um short of SRAM 6's group; every cell made after global placement, the spare islands among them, joins the region that it stands in before the regions are dropped for legalization.
     - ``make spares`` on revision C's top: every logic cell within 150 um of an island
   * - O4
     - The SRAM read budget used a setup and a read time below the trial's, and kept 0.1 ns of read slack at the clock trim.
     - medium
     - The clock trim was set to keep 1.0 ns on both ports. No port-0 clock pin could then move, the reads keeping 0.63 to 0.96 ns with the pins early, and the skew through both levels came to 0.665 ns against 0.5 ns, so the trim keeps 0.3 ns, leaves the two smallest clock buffers out, and the reads stay below the plan's 1.0 ns: at 8.0 ns port 0 keeps +0.367 ns at worst and port 1 +0.992 ns. Open.
     - ``make sram-margin GRADE=125`` on revision C's layout (record Revision C top layout)

Earlier rows on revision C's runs:

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - id
     - status on revision C
     - covering run
   * - J3
     - Open. The setup margin is no longer thin at 110 MHz (sign-off +0.860 ns, flat +0.912 ns), but the skew through both levels is 0.546 ns against 0.5 ns, listed in signoff/pending.
     - ``make check-flat`` at both grades; the top's sign-off at 110 MHz
   * - J5
     - Closed for the chains (1,244 to 1,246 of the top's flip-flops a chain, 0.16%). Open for the overflow, down from 13 gcell edges to 4 at the whole route and from 200 to 2 at the last route before detailed routing, one track each with free tracks, listed in signoff/pending.
     - ``make check-layout`` and ``make check-flow LEVEL=lauderet``
   * - M1
     - Closed for the placement: each port-0 group stands at its SRAM's west end. The reads keep less than the 1.0 ns that revision C planned (row O4).
     - the SRAM clock trim's report in the routed flow; sign-off's slack
   * - N1
     - Closed for the port-0 groups at the SRAMs' west ends and the strips closed to registers; open for the overflow of row J5.
     - as J5 and M1
   * - N2
     - Closed: the locked testbench passes on revision C's RTL at 8.0 and 9.09 ns.
     - sign-off's bench, coverage and mutant checks of all four configurations
   * - N3
     - Closed: with the steered flip-flops clocked later on the routed layout, ``cand_tready`` meets 8.0 ns, +0.042 ns against a neighbour clocked at 6.5 ns in flat timing, and is no longer among the worst paths of ``lauderet_c``'s sign-off (+0.015 ns, elsewhere); at 110 MHz it keeps +1.132 ns against the neighbour.
     - ``make check-flat GRADE=125``; ``lauderet_c``'s sign-off
   * - N4
     - Closed: each grade's top reads its own partition run and power.
     - the levels and summed-drop checks of ``lauderet`` and ``lauderet_c``
   * - N5
     - Closed: revision 3's vectors differ from revision 2's only in IDENT.
     - ``make check-revision-vectors`` and its failing case

