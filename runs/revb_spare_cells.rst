=============================
Revision B spare-cell islands
=============================

Revision B adds spare-cell islands to both levels, so that later fixes can be made in metal alone
(specification, section Spare cells).
``flow/common/spares.tcl`` creates them after global placement, before the chains are stitched: a lattice over
every row, samples every 10 um in every fourth row, islands dropped where redundant, samples left out covered,
and one extra island in each unit where changes are likely.
The figures below come from ``make spares`` on the final layouts of commit 70644d5.

=====================  ==========================  ==========================
figure                 partition (each of four)    top
=====================  ==========================  ==========================
islands                12                          145 (139 and 6 extra)
spare cells            180                         2,320
flip-flops             24, all on core_clk         290, 2 on apb_clk
reach of the lattice   138 um                      132 um
logic cells            16,841                      43,926
worst cell to island   under 150 um                under 150 um
=====================  ==========================  ==========================

Over both levels that is 3,040 spare cells (720 in the partitions and 2,320 in the top), against the plan's
about 1,700.
The plan's about 60 top islands counted the spines, the central gap and the row ends as areas.
The edge strips, the 40 um gaps between SRAMs and the SRAM rows' ends hold pin buffers and repair cells as well,
and an island there reaches only a few rows, so covering every row, not only the cells placed so far, takes about
twice as many.

The partition's starting utilization is 60.58% with its islands (59.91% without, 1,637 um2 of spares), within the
60.7% that the floorplan enforces, and its outline is unchanged (539.12 x 470.56 um).
Left movable, the legalizer scattered an island over up to 24 um and pushed cells at the partition's south edge
past 150 um, so the islands are packed and fixed where they are made.

The check fails where it must.
On release 1.2's top database it reports::

  spares: FAIL lauderet has no spare cells
  spares: FAIL 40447 logic cells have no island within 150 um

and ``make spares-bad`` shows it failing on the partition's final layout with its islands removed.

The spare flip-flops shift through every chain in ``make check-scan`` (the APB chain holds the bridge's 89 and the
2 spare flip-flops of the island beside it).
Threaded through the chains by place at first, the islands in the edge strips and SRAM gaps reordered every chain
and made the top's global route fail; they now join the end of their stripe's chain (record Revision B top layout
and clock tree, section Spare cells).

Joined at the chain ends by stripe, the spares leave the top's eight ``core_clk`` chains uneven: 1,213 to 1,275
flip-flops by the placed-layout check (``make check-layout``), a spread of 4.9% against that check's target of 1%,
where the design's own flip-flops stay at 1,202 or 1,203 a chain and the stripes hold 12 to 74 spares each.
Continuous integration's dry run of commit e4ba8ba failed on it; the item is open in ``signoff/pending`` since
commit 919fb2e.
The same check on the top's final DEF (``make check-layout-final``, which continuous integration runs on the
partition alone) loses every chain after 1 to 259 flip-flops on the routed netlist, and the cause has not been
traced; the final top's chains are shifted end to end by the simulation of ``make check-scan`` (9 chains).
