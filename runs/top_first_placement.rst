Top: first placement
====================

The top was synthesized with the partition and the SRAMs as black boxes, floorplanned on the bands of the
specification's Floorplan section and placed at full size with the routed partition's views (539.12 x 470.56 um,
slow, fast and typical), on four cores. The last run read ``flow.sdc`` and the earlier ones ``func.sdc``, which
differs only in holding scan enable and scan mode low. Timing below is read with ``func.sdc`` at the slow corner,
with ideal clocks, the 5% derates and the SRAMs' 10% derate.

Spine heights
-------------

The partition is 50 um shorter than the specification's slot. In the first run the macro script kept the north
spine at 160 um and the south spine took the rest (309 um). The global route then overflowed along the north
spine, mostly at the seam between partitions 0 and 1, where the placed design carries 378 nets::

  floorplan: north     822.5   378   362   234    40     636    59%

Of these, 286 are the beat bus (122), the lane-0 masks (128), the meta fields (26) and the tokens (10), as the
specification's Spines section expects. About 50 more are window-buffer wires that spill across the seam, and 14
belong to the scan enable tree. The count stays
under the 60% guideline only because met1 is counted in full; met3 and met5 alone offer 274 tracks there.
The macro script now keeps the south spine at its 260 um and gives the rest to the north spine, which grows to
208 um. The north spine's overflow fell from 592 to 18 tracks.

====================================  ===================  ===================
Figure                                north spine 160 um   north spine 208 um
====================================  ===================  ===================
Worst nets at a north cut             378 of 636 (59%)     352 of 818 (43%)
Worst nets at a south cut             428 of 1,206 (35%)   382 of 1,031 (37%)
Global route overflow, north spine    592 tracks           18 tracks
Global route overflow, whole die      2,114 tracks         1,334 tracks
====================================  ===================  ===================

Overflow counts tracks over the router's derated capacity (20% held back on every layer); the router reports
free tracks under every one of them.

Placed result
-------------

The last run, with the committed scripts and the routed partition's views, gave these figures::

  floorplan: partition channels 12.88, 12.88, 12.88 um
  floorplan: spines 208.26 um north, 262.28 um south
  floorplan: north spine: 166679 um2 of cells in 541750 um2 of rows, 30.8%
  floorplan: central gap: 37800 um2 of cells in 235034 um2 of rows, 16.1%
  sram buffers: 144 buffers beside SRAM address and mask pins, 36 tied pins left alone

==============================================  ================================================
Figure                                          Value
==============================================  ================================================
Synthesized cells (registers)                   18,870 (9,386)
Placed cells, taps left out                     29,063, 380,713 um2
Worst setup slack, slow corner                  -0.945 ns (scan chain end), -0.69 ns (``core_clk``)
Total negative slack, slow corner               -20.5 ns
Worst hold slack, slow corner, ideal clock      +0.307 ns
SRAM address pin slew, slow corner              0.073 ns at worst
Global route overflow                           2,189 tracks on 1,157 gcell edges, 0.8% of the die
==============================================  ================================================

The channels are 12.88 um wide because the partitions repeat at a whole number of their 27.6 um strap pitch, so
that the top's met4 straps continue theirs, and the next step would give 40.48 um, over the 40 um limit. A
partition die 540.04 um wide would give 39.56 um channels.

The template broadcast holds with margin. Port-1 data leaves the SRAMs at about 5.4 ns, after the falling edge
and the 10% derate, and reaches the capture registers beside them with 2.89 ns to spare. The longest lane-1
bit, from beside ``u_mask_sram7`` to ``u_partition0``, arrives at 3.5 ns with 3.9 ns to spare, and the worst
broadcast path has 3.32 ns. Window bits have 3.44 ns and the result buses 5.8 ns.

The failing paths are of two kinds:

* ``scan_out[8]`` (-0.94 ns) and ``scan_in[8]`` into ``u_template_bank.g_mask[7].word[7]`` (-0.67 ns). The
  chain stitching splits the top's flip-flops into nine stripes, so chain 8 holds core flip-flops and the path
  counts as a crossing under the 9.0 ns bound. Chain 8 must hold the ``apb_clk`` flip-flops alone.
* ``cand_tready`` into ``u_candidate_output.cand_tdata`` and ``stored`` (-0.2 to -1.0 ns across the runs). The
  path leaves 3.8 ns after the 5.0 ns input budget; its logic alone takes about 3.4 ns and the setup of
  ``sdfrtp_1`` 0.7 ns at the slow corner, so no placement meets it. The ready input has to reach fewer gates,
  such as an output register that takes either its held word or the next one.

Congestion
----------

After the spine change, the overflow sits in two places. The channel between partitions 1 and 2, right above the
central gap, carries most of the 200 nets that cross the partition row: the port-0 write bus, address and
controls to the north SRAMs (about 45), the read words coming back (32 from ``u_meta_sram`` alone, and 60
partial terms of the read-data OR that pair the words of ``u_mask_sram0`` and ``u_mask_sram1``), the port-1
address and the scan enable tree. The specification expects about 100 nets in 40 um channels. The south edge
strips beside the central gap carry the port-0 data, address and read words of ``u_mask_sram4`` to
``u_mask_sram7`` to the register block at the south edge. Most of this traffic is the port-0 return, which runs in
one cycle from every SRAM's word register through a nine-way OR to the register block, so synthesis and placement
combine the words wherever the OR's cells happen to fall.

What failed
-----------

Placement regions that held each SRAM's port-0 registers in the edge strip at its outer edge moved the
overflow from the channels into the strips (1,254 tracks in all, against 1,334). Added to a region for the
candidate queue at the east end, they also put the read return from ``u_mask_sram3`` 2.7 mm from the register
block (-1.02 ns), and the queue's region held its registers but not its unnamed logic, which stayed behind and
left a 1.5 ns slew (-2.35 ns). Both regions were taken out.

A scratch copy of the partition's LEF, 0.92 um wider, gave 39.56 um channels. The overflow in the middle channel
rose from 768 to 1,470 tracks, because the wider channel drew the nets that had gone round the row, so the
channels' width is not what limits the row.

Not checked: the clock tree, hold at the fast corner, detailed routing, antennas and the power grid's drop.
The chain stitching is not yet arranged by clock domain and partition.
