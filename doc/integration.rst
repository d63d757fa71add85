==============================
Lauderet-TF integration notes
==============================

Lauderet-TF is delivered as one hardened block, ``lauderet``, 2,750 x 1,800 um, with the four partitions and the nine SRAMs merged into its GDS.
Release 3.0 delivers revision C (IDENT 0x4C54_0132), revision B1's function on new base layers, in two speed grades from one database, 110 MHz and 125 MHz, both signed off (the README, sections Release 3.0 and Status).
Its outline, pins, pin order, partition and SRAM placement and grid are those of revisions B and B1, so revision C takes their place in the chip.
This page tells you what the block needs from the chip and what you get to place it.
The ports and registers are in the Lauderet-TF interface, and the design itself in the Lauderet-TF specification.

Hand-off views
==============

``make handoff`` writes the views of revision C's partition and top to ``build/handoff``, in the folders ``lauderet`` and ``match_partition``, each with a folder ``grade_110`` and ``grade_125`` for the constraints and timing views of each grade.
You need only the top's views to place the block, and the partition's are there for flat timing.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``lauderet.gds``
     - the whole block, SRAMs, partitions and spare islands included, pin shapes on the drawing and the pin datatypes
   * - ``lauderet.lef``
     - the abstract, with signal pins on met2 to met4 and supply pins on met5
   * - ``grade_*/lauderet_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - each grade's timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written in a session of its own from that grade's functional constraints, without driving cells or the overall derates, and with the SRAM derates
   * - ``lauderet_*.spef``
     - the block's parasitics at each corner, extracted by the sky130A rules for that corner
   * - ``lauderet.v``
     - the final netlist, scan stitched, with the spare cells
   * - ``grade_*/func.sdc``, ``shift.sdc``
     - the block's constraints by mode, each with its grade's period and crossing bound ahead of the shared lines
   * - ``pin_order.txt``
     - every signal pin with its edge, its order along that edge, its layer and its centre

The pin order is committed as doc/lauderet_pin_order.txt (and doc/match_partition_pin_order.txt for the partition), generated from the final DEF.
It is the pin order of releases 1.x and revision B, and ``make checks`` and ``make handoff`` compare the top database's pins with it.
The timing views carry no power, and the SRAM arcs inside them rest on the macro's typical view with the derates of the specification, section SRAM derates, so treat them as estimates.

What revision B changes
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - revision B against the frozen database of releases 1.x
   * - registers
     - DEAD_SECTOR0 to DEAD_SECTOR3 at 0x0040 to 0x004C answer OKAY and hold the mask. IDENT reads 0x4C54_0112, whose bits 7:4 give the revision (1).
   * - function
     - Masked bins count as hit in every frame. With the mask at 0, its value after ``core_rst_n``, the block behaves as the frozen design apart from IDENT.
   * - layout
     - The top is laid out afresh with the mask, with keep-outs in the edge strips and a near and a far clock buffer at each SRAM clock pin.
   * - spare cells
     - 12 islands in each partition and 145 in the top, 3,040 spare cells in all (specification, section Spare cells)
   * - scan
     - The mask's flip-flops and the spare flip-flops are in the chains of their own clock.
   * - unchanged
     - outline, every pin and the pin order, the partitions' outline and pins, the SRAM placement, the grid, clocks and modes

What revision C changes
=======================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - revision C against revisions B and B1
   * - function
     - B1's, cycle for cycle at the ports, with mute as ordinary RTL. IDENT reads 0x4C54_0132 (revision 3).
   * - timing
     - Laid out at 125 MHz and signed off at 125 and 110 MHz on the same database; each grade has its own constraints and timing views.
   * - layout
     - New base layers. The partition row stands 8.16 um lower, inside the block, so the met5 straps and with them the feed points on the east edge moved (signoff/lauderet.power.toml); the flip-flops that ``cand_tready`` steers are clocked about 0.19 ns later than their neighbours at the slow corner.
   * - spare cells
     - 12 islands in each partition and 142 in the top, 2,992 spare cells in all
   * - unchanged
     - outline, every pin and the pin order, the partitions' outline and pins, the SRAM placement, clocks and modes

Keep the spare islands as delivered in both levels.
Do not fill over them or remove them, because a fix after the base layers are made is built from them.

Placement
=========

Hits enter on the west edge (130 pins from y = 1,173 to 1,360 um, beside the north spine), candidates leave on the east edge (35 pins from y = 442 to 677 um, beside the south spine), and APB, scan, both clocks and both resets sit on the south edge, within the central gap of the south SRAM row.
The hit receiver should abut the west edge, because the hit inputs have 3.6 ns of the period outside the block.
The candidate outputs and ``cand_tready`` allow 5.0 ns outside, enough to cross the die to the global trigger.
The block routes signals on met1 to met5 and uses met4 and met5 for its grid, so your routing over it needs a keep-out on those layers.

Power
=====

``VDD`` and ``VSS`` are 3.2 um met5 straps across the whole block, every 40.8 um, over met4 straps every 55.2 um.
Nothing lies above met5, so the chip can reach the grid only where the straps end on the outline.
Your grid or a ring must join every met5 strap end on the east edge and every met4 strap end on the north and south edges.
The west edge cannot be fed, because the hit receiver abuts it.
The feed points are listed in signoff/lauderet.power.toml, written from the final grid by scripts/power_sources.tcl.

Fed only at those strap ends, revision C's drop through both levels is 0.625% on VDD and 0.598% on VSS at 110 MHz, and 0.680% and 0.654% at 125 MHz, the partition's own drop of 0.009% or less included (``make checks-grade`` in the release run of commit 1709a3c), against the 3% budget of which the top takes 2.0%.
Its worst via4, at the east edge's met5 strap end at (2648.5, 1572.5) um, carries 82% of its average current limit at 110 MHz and 88% at 125 MHz, and the top's sign-off puts the block at 133.85 mW at 110 MHz and 144.75 mW at 125 MHz on the testbench's workload (typical corner).
Revision B's top dropped 0.630% and 0.588% through both levels at 110 MHz, with 81% on that via4 and 133.5 mW (layout of commit 70644d5).
On the frozen top of release 1.2 the worst via4, beside the north-east SRAM's supply pin, carried 80% of its average current limit, and the block drew 128 mW on the testbench's workload at 110 MHz (typical corner), 113 mW of it in the SRAMs and partitions.

Clocks and resets
=================

``core_clk`` runs at 110 MHz in the standard grade and 125 MHz in the fast one, and ``apb_clk`` at 50 MHz, asynchronous to it.
Neither clock may stop in mode ``func``.
The block's tree puts every ``core_clk`` flip-flop and SRAM clock pin, the spares' included, at 5.873 to 6.419 ns after the pin at the slow corner (mean 6.058 ns) and at 2.125 to 2.311 ns at the fast corner (mean 2.199 ns), from the flat timing of revision C's final layout (``make check-flat``).
Balance the block's clock pin so that its mean arrival lands with the registers of the hit receiver and the global trigger, which the chip's tree balances to 6.5 ns.
At 125 MHz ``cand_tready`` then keeps +0.042 ns of setup slack, and the candidate outputs +1.071 ns of setup and +0.063 ns of hold (fast corner), so keep the trigger's registers within a few tens of picoseconds of that balance.
``apb_clk`` clocks 91 flip-flops, 2 of them spares.

Both resets are active low and may be asserted at any time.
Hold each one low for at least 16 ``apb_clk`` cycles (320 ns) with both clocks running.
The block takes them through its own synchronizers, so you need not synchronize them.

Test
====

``scan_mode`` high selects the reset ports over the synchronizers and must stay high through scan shift and capture.
``scan_en`` high shifts.
Both are 0 in functional use.
There are nine chains, ``scan_in[8:0]`` to ``scan_out[8:0]``.
Chains 0 to 7 each hold 2,725 to 2,728 ``core_clk`` flip-flops, 1,244 to 1,246 of the top's and two of a partition's four chains, with the spare flip-flops included.
Chain 8 holds the 91 ``apb_clk`` flip-flops.
The scan ports take 40% of the 40 ns shift period outside the block.

Metal-only changes
==================

A fix to revision C after its base layers are made uses the spare cells and changes only met1 to met3 and the mcon, via and via2 cuts, as revision B1 did on revision B.
Every cell keeps its master and place, and li1, via3 and the layers above it, the grid and every pin stay as delivered.
You then receive a new GDS, netlist, SPEF and timing views, with the outline, pins and pin order unchanged.
The specification, sections Metal-only changes and Revision B1, gives the rules and the size of change that the spares can carry.

Earlier releases
================

Each earlier release builds from its own commit.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - release
     - commit
     - top databases
   * - 1.0
     - 412a10e
     - the frozen top, signed off (the ECO database was built but not signed off)
   * - 1.1
     - 714d239
     - the frozen top and the ECO database with the dead-sector mask, both signed off
   * - 1.2
     - d9df711
     - as 1.1, with the ECO database rebuilt
   * - 2.0
     - e4ba8ba
     - revision B, signed off
   * - 2.1
     - f3bd30f
     - revision B and revision B1, both signed off
   * - 3.0
     - 1709a3c
     - revision C, signed off at 125 and 110 MHz

In releases 1.x IDENT reads 0x4C54_0102 in both top databases, so software tells them apart by a read of 0x0040, which only the ECO database answers with OKAY.
Software tells revisions B, B1 and C from them, and from each other, by IDENT's revision field.
