Match partition: clock tree to GDS
==================================

The placed partition was taken through the clock tree, timing repair, routing on met1 to met4, antenna repair,
fill cells and the GDS stream with ``make cts``, ``make route`` and ``make final``. Five runs of the same
netlist (13,796 cells) decided the settings below. Each run routed with no router violation and no antenna
violation. Slack in the table is read by ``flow/common/report_timing.tcl`` on the final layout, extracted with
sky130A's maximum rules at the slow corner and its minimum rules at the fast one.

Runs
----

================================  ===========  ==========  ==========  ============  ==================
Run                               Setup, slow  Hold, fast  Skew, slow  Clock pin     Decision
                                                                       slew, typ.
================================  ===========  ==========  ==========  ============  ==================
Stock tree                        +0.261 ns    +0.107 ns   0.244 ns    132 ps        scan input fixed
Scan input buffers                +0.284 ns    +0.097 ns   0.316 ns    149 ps        slew too close
Cluster diameter 50 um            +0.320 ns    +0.109 ns   0.340 ns    120 ps        dropped
Estimates from extraction rules   +0.635 ns    +0.084 ns   0.171 ns    142 ps        kept
Leaf slew aim 160 ps              +0.636 ns    +0.093 ns   0.146 ns    101 ps        kept, signed off
================================  ===========  ==========  ==========  ============  ==================

Stock tree
  The tree builder's own settings gave 322 buffers and, by its estimate, 1.93 to 2.06 ns of insertion delay
  with 137 ps of skew. Every clock gate drives one buffer behind it, so the mask and accumulator gates reach
  their 128 and 16 flip-flops through a subtree of their own and are balanced against the free branches. A
  sign-off timing run failed one item::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[0]

  The flow buffers its ports before global placement, when the scan inputs still have no load. Hold repair
  later put delay cells on three of them, and ``scan_in[0]`` was left bare. The stitch script now puts a
  ``buf_2`` between each scan input port and its chain.

Scan input buffers
  The change of four cells moved the tree enough to show how little it had in hand: the routed skew grew to
  0.316 ns and the clock pin slew at the typical corner to 149 ps, against the limit of 150 ps. The worst
  leaf, ``clknet_leaf_43_core_clk``, drives 17 port registers of the template masks spread over 64 by 98 um.

Cluster diameter 50 um
  A diameter limit on the leaf clusters split such leaves, and the slew fell to 120 ps, but the tree grew to
  864 buffers, 0.25 ns more insertion delay and 0.340 ns of skew. The setting was dropped.

Estimates from extraction rules
  The placed estimates of the platform's layer values were far lighter than extraction. With the stock tree
  the tree builder's estimate of 1.93 to 2.06 ns became 2.05 to 2.30 ns once routed and extracted, and the
  placed setup slack of +1.02 ns became +0.26 ns. With ``tools/wire_estimates.tcl`` every stage estimates
  from the maximum extraction rules. Its tree of 2.19 to 2.34 ns routed to 2.18 to 2.36 ns, the skew halved
  to 0.171 ns, and repair, now seeing the real wires, left +0.635 ns of setup slack.

Leaf slew aim 160 ps
  With estimates that hold, the leaves can aim at a slew of their own. ``CLOCK_LEAF_SLEW`` = 0.16 ns at the
  slow corner gave 373 buffers and a routed clock pin slew of 101 ps at the typical corner, about a third
  below the limit, and the lowest skew of the five runs.

Final layout
------------

==============================================  ====================================
Figure                                          Value
==============================================  ====================================
Die, core                                       539.12 x 470.56 um, 243,171 um2
Cells placed, cell area, utilization            17,278, 165,311 um2, 69.7%
Clock buffers, hold buffers                     373, 29
Antenna diodes                                  179 after global route, 195 after detailed route
Global route                                    46 gcell edges over, all with free tracks
Detailed route                                  7,720 violations in the first pass, 0 at the end
Wire, vias                                      973,442 um, 183,705
==============================================  ====================================

No flip-flop hangs on a clock gate's output. Each mask gate reaches its 128 flip-flops through 12 to 20
buffers, each window gate its 39 through 4 to 12, and each accumulator gate its 16 through one. The
partition's own tree, from ``core_clk`` to every register clock pin, taken as the mean of early and late
arrival on the extracted layout:

=========  ===========  ===========  ===========  =========  ==================
Corner     Min          Mean         Max          Skew       Clock pin slew
=========  ===========  ===========  ===========  =========  ==================
slow       2.149 ns     2.232 ns     2.295 ns     0.146 ns   167 ps
typical    1.152 ns     1.201 ns     1.239 ns     0.087 ns   101 ps
fast       0.745 ns     0.784 ns     0.815 ns     0.071 ns   75 ps
=========  ===========  ===========  ===========  =========  ==================

The top reads the partition's insertion delay from the timing views in ``build/match_partition/abstract``.
These are written one corner to a session, from the final constraints less their driving cells and derates.

Stage times on four threads: floorplan 3 s, placement 10 s, clock tree 12 s, routing 26 s, final database
5 s, GDS 8 s, views 12 s, equivalence 4 s.

Not checked here
----------------

The slew at the clock buffers and gates themselves is not read, only at the register clock pins, because no
SDC limits the slew on clock paths. Metal density fill is not added, since the sign-off deck reads no density
rule for a block. Flat timing with the top is left to the top's own scripts.
