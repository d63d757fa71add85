==============================
Lauderet-TF integration notes
==============================

Lauderet-TF is delivered as one hardened block, ``lauderet``, 2,750 x 1,800 um, with the four partitions and the nine SRAMs merged into its GDS.
It comes as two databases with the same outline, pins, partitions and grid.
The frozen database is the design as signed off at RTL freeze.
The ECO database adds the dead-sector mask beside the SRAM bank, and is signed off from release 1.1 on. Take it where the mask is needed.
This page tells you what the block needs from the chip and what you get to place it.
The ports and registers are in the Lauderet-TF interface, and the design itself in the Lauderet-TF specification.

Hand-off views
==============

``make handoff`` builds the partition and both top databases and writes their views to ``build/handoff``, in the folders ``lauderet_eco``, ``lauderet`` (frozen) and ``match_partition``.
You need only one top's views to place the block; the partition's are there for flat timing.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - file
     - contents
   * - ``lauderet.gds``
     - the whole block, SRAMs and partitions included, pin shapes on the drawing and the pin datatypes
   * - ``lauderet.lef``
     - the abstract, with signal pins on met2 to met4 and supply pins on met5
   * - ``lauderet_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written in a session of its own, without driving cells or the overall derates, and with the SRAM derates
   * - ``lauderet_*.spef``
     - the block's parasitics at each corner, extracted by the sky130A rules for that corner
   * - ``lauderet.v``
     - the final netlist, scan stitched
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints by mode, the same for both databases
   * - ``pin_order.txt``
     - every signal pin with its edge, its order along that edge, its layer and its centre

The pin order is committed as doc/lauderet_pin_order.txt (and doc/match_partition_pin_order.txt for the partition), generated from the final DEF.
Both top databases give exactly this pin order, which the companion checks confirm.
The timing views carry no power, and the SRAM arcs inside them rest on the macro's typical view with the derates of the specification, section SRAM derates, so treat them as estimates.

What the ECO changed
====================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - ECO database against the frozen one
   * - registers
     - DEAD_SECTOR0 to DEAD_SECTOR3 at 0x0040 to 0x004C answer OKAY and hold the mask; in the frozen database they answer PSLVERR. IDENT is the same, so software tells the two apart by a read of 0x0040.
   * - function
     - masked bins count as hit in every frame; with the mask at 0 (its value after ``core_rst_n``) both databases behave alike
   * - cells
     - 654 cells of added logic (240 flip-flops behind 30 clock gates, the 128-bit OR, the select, decode and read-back, and 12 repeaters split between masked and raw loads), 108 drivers and repeaters of the 70 nets that run round the west end of the partition row, and 105 repair, hold and antenna cells: 867 in all, in the north spine's west end, beside the register block and at the south-west corner of the partition row
   * - scan
     - the 240 new flip-flops are at the end of chain 0, which grows from 2,639 to 2,879 flip-flops; the other chains are unchanged
   * - unchanged
     - outline, every pin and its place, the partitions, the SRAMs, the grid and every frozen cell's place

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

Fed only at those strap ends, the top's own static drop is 0.594% on ``VDD`` and 0.550% on ``VSS`` at worst, inside its 2.0% share of the 3% budget, and with each partition's own drop the sum stays under 0.61% (frozen top sign-off and ``make checks``).
The worst via4, beside the north-east SRAM's supply pin, carries 80% of its average current limit.
The block draws 128 mW on the testbench's workload at 110 MHz (typical corner), 113 mW of it in the SRAMs and partitions.

Clocks and resets
=================

``core_clk`` runs at 110 MHz and ``apb_clk`` at 50 MHz, asynchronous to each other.
The block's tree puts every ``core_clk`` register and SRAM clock pin of the frozen database 5.84 to 6.34 ns after the pin at the slow corner (2.1 to 2.3 ns at the fast corner), with a mean of 5.97 ns.
In the ECO database the range is 5.85 to 6.36 ns with a mean of 5.99 ns; the new flip-flops arrive at 6.22 to 6.33 ns.
Balance the block's clock pin so that its mean arrival lands with the registers of the hit receiver and the global trigger, which the chip's tree balances to 6.5 ns.
``apb_clk`` reaches its 89 registers at about 1.0 ns.

Both resets are active low and may be asserted at any time.
Hold each one low for at least 16 ``apb_clk`` cycles (320 ns) with both clocks running.
The block takes them through its own synchronizers, so you need not synchronize them.

Test
====

``scan_mode`` high selects the reset ports over the synchronizers and must stay high through scan shift and capture; ``scan_en`` high shifts.
Both are 0 in functional use.
There are nine chains, ``scan_in[8:0]`` to ``scan_out[8:0]``.
Chains 0 to 7 each hold 2,639 to 2,641 ``core_clk`` flip-flops in the frozen database, through two of a partition's four chains, and chain 8 holds the 89 ``apb_clk`` flip-flops.
In the ECO database, chain 0 holds the 240 flip-flops of the dead-sector mask at its end, 2,879 in all.
The scan ports take 40% of the 40 ns shift period outside the block.
