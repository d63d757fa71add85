Repair cells by kind
====================

Revision B's top holds 23,240 repair cells beside 18,798 logic cells, and the partition 2,783 beside 13,667.
``make cell-groups`` now splits them by the step that inserted them and traces each to the net it serves. Every
figure below comes from the final layouts of release 2.1's run of commit f3bd30f (record Release 2.1), read
unchanged, and from the stage logs of that run.

How the kinds are told apart
----------------------------

Each repair step names the cells it inserts, and the final DEF keeps the names. Cells that synthesis made, the
spare islands, the clock tree, the scan buffers and the physical cells are counted first, as before, so the group
lines of ``make cell-groups`` are unchanged (the top's logic 18,798, spares 2,320, clock tree 1,871 and repair
23,240). What remains is sorted by name:

================  ===============================  =====================================================================
kind              names                            step
================  ===============================  =====================================================================
slew              ``load_slewN``                   electrical repair, after placement, global routing and antenna repair
capacitance       ``max_capN``                     the same
fanout            ``fanoutN``                      the same
long wire         ``wireN``                        the same
SRAM pin          ``u_*_sram*_addrP_N_buffer``     the flow's own buffer beside each SRAM address and mask pin
timing buffer     ``rebufferN``, ``splitN``        timing-driven global placement, then timing repair
timing logic      ``remapN``, ``cloneN``           timing repair, rebuilding logic cones
hold              ``holdN``                        hold repair, after the clock tree, global and detailed routing
port              ``inputN``, ``outputN``          port buffering
antenna repeater  ``antbufN``                      antenna repair, a repeater in place of many diodes
antenna load      ``antloadN``                     antenna repair, a gate with an open output in place of many diodes
tie               ``conb_1``, named after the pin  tie repair at the floorplan
================  ===============================  =====================================================================

Antenna diodes (``ANTENNA_N``, ``diode_2``) stay in the physical group, where they were counted before, and are
given on a line of their own. A repair cell of no known kind fails the target. ``make cell-groups-bad`` renames one
hold buffer of the partition to ``patch3019`` in a copy of its DEF::

  cell-groups: match_partition: hold: 28 in the layout, which must equal the 29 that the steps inserted: FAIL
  cell-groups: FAIL match_partition: repair cell of no known kind: patch3019 (sky130_fd_sc_hd__dlygate4sd3_1)
  cell-groups: FAIL match_partition: 1 repair cells of no known kind
  cell-groups-bad: the split failed on the unknown repair cell, as it must

Counts against the logs
-----------------------

The target sums what each step's log says it inserted (the lines are listed in the tools folder) and holds the
layout to it. Hold buffers, antenna repeaters and antenna loads are never removed by a later step, so their counts
must be equal; electrical, port and tie cells and diodes can be removed later, so the layout may hold fewer.

==================  ==================  ==================  ==================  ==================
kind                top, layout         top, inserted       partition, layout   partition, inserted
==================  ==================  ==================  ==================  ==================
electrical          6,803               8,256               25                  25
hold                4,922               4,922               29                  29
port                251                 252                 1,267               1,271
tie                 40                  68                  0                   4
antenna diode       403                 599                 404                 426
antenna repeater    119                 119                 3                   3
antenna load        70                  70                  19                  19
==================  ==================  ==================  ==================  ==================

The electrical count excludes the 144 SRAM pin buffers, which the flow's own script places. The timing buffers have
no count in the logs: 10,653 ``rebuffer`` cells already stand in the top's placed DEF, made by the timing-driven
global placement, whose log gives only their area (+18.35% and +3.25% of the cell area in its two rounds). The
timing repair after the clock tree then removed 3,332 buffers and inserted 1,118, and after global routing removed
113 and inserted 158, which leaves 9,866. In the partition 1,421 stand in the placed DEF and 1,402 in the final one.

Split by kind
-------------

==================  ===========  ===========  ===========  ===========
kind                top          share        partition    share
==================  ===========  ===========  ===========  ===========
slew                6,259        26.9%        25           0.9%
capacitance         137          0.6%         0            0.0%
fanout              0            0.0%         0            0.0%
long wire           407          1.8%         0            0.0%
SRAM pin            144          0.6%         0            0.0%
timing buffer       9,866        42.5%        1,402        50.4%
timing logic        1,025        4.4%         38           1.4%
hold                4,922        21.2%        29           1.0%
port                251          1.1%         1,267        45.5%
antenna repeater    119          0.5%         3            0.1%
antenna load        70           0.3%         19           0.7%
tie                 40           0.2%         0            0.0%
repair, total       23,240       100%         2,783        100%
antenna diode       403          physical     404          physical
==================  ===========  ===========  ===========  ===========

Largest shares
--------------

Each repair cell with one input is traced up through other repair cells to the first driver that is no repair
cell, and the drivers are grouped by bus, with the index of repeated units collapsed (``u_partition*``,
``u_window*``). Tie cells are traced down to the pin they tie. Rebuilt logic gates serve no single net and are left
out.

======================  ============================================================  ======
kind, top               driver                                                        cells
======================  ============================================================  ======
timing buffer           ``u_template_bank.g_mask[*].word[*]``, template masks         1,702
timing buffer           ``u_window*.win_hits[*]``, hit windows to the partitions      1,089
timing buffer           port ``scan_en``                                              891
timing buffer           ``u_template_bank.g_port[*].write_data[*]``, SRAM write data  797
slew                    ``u_partition*/res_template[*]``, partition results           875
slew                    ``u_template_bank.g_port[*].write_data[*]``                   749
slew                    ``u_template_bank.g_mask[*].word[*]``                         637
slew                    ``u_window*.win_hits[*]``                                     581
hold                    ``u_partition*/res_class[*]``, partition results              1,526
hold                    ``u_window*.g_row[*].row_bins[*]``, window rows               1,033
hold                    ``u_partition*/res_template[*]``                              953
hold                    ``u_window*.win_hits[*]``                                     376
capacitance             ``dout0`` of SRAMs 4 to 7                                     84
long wire               ``u_template_bank.g_mask[*].word[*]``                         135
long wire               ``u_partition*/res_template[*]``                              101
======================  ============================================================  ======

In the partition the port buffers lead (``win_hits`` 432, the result registers ``template_class`` 256 and
``address`` 224, ``tpl_entry_mask`` 128), then the timing buffers (window registers 197 and 144, ``scan_en`` 189,
``win_hits`` 188), and its 29 hold buffers sit on the ``tpl_*`` inputs.

Causes
------

**Template broadcast.** Each ``g_mask`` register drives one template mask bit to all four partitions, across the
die, within its 60% budget at the partition pins. It takes 2,514 cells of the top, 1,702 of them timing buffers.

**Hit windows and partition results.** The window slices drive 512 ``win_hits`` bits into each partition and the
partitions return ``res_template`` and ``res_class`` to the merge slices. These long nets take 1,292 timing and
1,897 slew and long-wire buffers. The same buses take 2,855 of the 4,922 hold buffers, and the window rows 1,033 more:
each is a path from one register to the next without logic (the partition's result registers drive its pins through
one output buffer, and ``row_bins`` is copied into ``win_hits``), so the flow's hold margin of 0.1 ns at the fast
corner is met with delay cells alone. This is read from the paths' structure; the slack before hold repair was not
recorded per bus.

**SRAM write data.** ``write_data`` runs along the edge strips to each SRAM's ``din0`` and takes 1,729 cells: 797
timing, 749 slew, 69 long-wire and 71 hold buffers, and 43 antenna cells.

**Scan enable.** The flow times ``scan_en`` as a live input, so that repair covers the shift paths (flow
constraints), and it fans out to every scan flip-flop: 891 timing buffers in the top and 189 in the partition form
its tree.

**SRAM read data.** The capacitance buffers sit on ``dout0`` of the south SRAMs, whose port-0 read data cross the
strip to the central gap through the repeater chains of design review row M1.

**Partition ports.** Port buffering puts one cell on each input and output of the partition (726 and 545 inserted),
so its 1,267 port buffers are 45.5% of its repair cells.

Not checked
-----------

The timing buffers cannot be held to a log count, as above. The causes of the largest shares are read from the
drivers and the paths' structure, not from repair runs with the margins changed. B1's layout was not split.
