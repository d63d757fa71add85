==============================
Lauderet-TF integration notes
==============================

Lauderet-TF is delivered as one hardened block, ``lauderet``, 2,750 x 1,800 um, with the four partitions and the nine SRAMs merged into its GDS.
This page tells you what the block needs from the chip and what you get to place it.
The ports and registers are in the Lauderet-TF interface, and the design itself in the Lauderet-TF specification.

Hand-off views
==============

``make handoff`` builds both levels and writes their views to ``build/handoff``.
You need only the top's views to place the block; the partition's are there for flat timing.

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
     - timing views at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each written alone, without driving cells or derates
   * - ``lauderet_*.spef``
     - the block's parasitics at each corner, extracted by the sky130A rules for that corner
   * - ``lauderet.v``
     - the final netlist, scan stitched
   * - ``func.sdc``, ``shift.sdc``
     - the block's constraints by mode
   * - ``pin_order.txt``
     - every signal pin with its edge, its order along that edge, its layer and its centre

The pin order is committed as doc/lauderet_pin_order.txt (and doc/match_partition_pin_order.txt for the partition), generated from the final DEF.
The timing views carry no power, and the SRAM arcs inside them rest on the macro's typical view with a 10% derate, so treat them as estimates at the slow and fast corners.

Placement
=========

Hits enter on the west edge (130 pins from y = 1,173 to 1,360 um, beside the north spine), candidates leave on the east edge (35 pins from y = 442 to 677 um, beside the south spine), and APB, scan, both clocks and both resets sit on the south edge, within the central gap of the south SRAM row.
The hit receiver should abut the west edge, because the hit inputs have 3.6 ns of the period outside the block.
The candidate outputs and ``cand_tready`` allow 5.0 ns outside, enough to cross the die to the global trigger.
The block routes signals on met1 to met5 and uses met4 and met5 for its grid, so your routing over it needs a keep-out on those layers.

Power
=====

``VDD`` and ``VSS`` are met5 straps across the whole block, and you feed them from the chip's grid along their length.
The block draws 128 mW on the testbench's workload at 110 MHz (typical corner), 113 mW of it in the SRAMs and partitions.
Its own static drop is 0.054% at worst, far inside its 2.0% share of the 3% budget.

Clocks and resets
=================

``core_clk`` runs at 110 MHz and ``apb_clk`` at 50 MHz, asynchronous to each other.
The block's tree puts every ``core_clk`` register and SRAM clock pin 5.90 to 6.42 ns after the pin at the slow corner (2.1 to 2.3 ns at the fast corner), to line up with the receiver and the trigger that the chip's tree balances to 6.5 ns.
Balance the block's clock pin so that its mean arrival, 6.0 ns at the slow corner, lands with those neighbours' registers.
``apb_clk`` reaches its 89 registers at about 1.0 ns.

Both resets are active low and may be asserted at any time.
Hold each one low for at least 16 ``apb_clk`` cycles (320 ns) with both clocks running.
The block takes them through its own synchronizers, so you need not synchronize them.

Test
====

``scan_mode`` high selects the reset ports over the synchronizers and must stay high through scan shift and capture; ``scan_en`` high shifts.
Both are 0 in functional use.
There are nine chains, ``scan_in[8:0]`` to ``scan_out[8:0]``.
Chains 0 to 7 each hold 2,639 to 2,641 ``core_clk`` flip-flops, through two of a partition's four chains, and chain 8 holds the 89 ``apb_clk`` flip-flops.
The scan ports take 40% of the 40 ns shift period outside the block.

Later change
============

The block leaves room for the dead-sector mask, which the chamber group expects as an ECO at the top.
Its registers go at 0x0040 to 0x004C, which answer PSLVERR until then, and the top's standard-cell regions stay under 38% so that the new cells fit beside the SRAM bank.
The outline, the pins and the partitions stay as they are.
