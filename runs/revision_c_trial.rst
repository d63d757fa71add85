Revision C: placed trial at 8.0 ns
==================================

Revision C runs ``core_clk`` at 8.0 ns at the slow corner. Before any change to the design, revision B1's RTL
was synthesized at 8.0 ns at both levels and placed on revision B's floorplan with the committed flow and hooks,
with scan flip-flops, clock gates, the SRAM views, the 5% derates and the clock uncertainty in. This record gives
the paths that the trial measured, their causes and the fixes that follow from them.

Every figure is in ``func`` mode at the slow corner, on a placed layout, with wires estimated from placement and
ideal clocks, unless it says otherwise. Figures at 9.09 ns come from revision B's placed layouts in the release
build, timed by the same script. Revision B1 changed only metal on the final layout, so revision B's placed top
carries revision B's netlist. Figures of SRAM read paths rest on the SRAM's typical view with the derates derived
from the kit's own cells (3.35 late), so they are estimates.

How the trial was built
-----------------------

``make trial-c`` builds the whole trial from the checkout into ``build/trial_c`` and prints its progress. It
makes a project root of its own, ``build/trial_c/root``, in which ``rtl/`` is revision B1's RTL (the committed
RTL with the revision B1 patches applied by revision B1's own recipe), ``constraints/`` holds the committed
constraints with the substitutions below, and every other folder is a link to the checkout. The committed
Makefile, flow and hooks then run unchanged in that root, into its own build folder. The constraint script stops
when a substitution matches another number of lines than it expects (``make trial-c-constraints-bad`` shows it
failing on a partition constraint file whose period reads 9.1 ns).

==========================  ==========================================================================================
Constraint file             Change for the trial
==========================  ==========================================================================================
top, functional mode        ``core_clk`` period 9.09 to 8.0 ns; reset and crossing bounds 9.0 to 8.0 ns (three lines);
                            scan chain ends 3.64 to 3.20 ns, 40% of the period
top, shift mode             reset and crossing bounds 9.0 to 8.0 ns (three lines)
partition, functional mode  period 9.09 to 8.0 ns, from which every port budget is a share
the rest                    copied unchanged (both layout flow files, the partition's shift mode)
==========================  ==========================================================================================

The stream and APB budgets keep their values in ns (hit inputs 3.6 ns, candidate stream 5.0 ns, APB 9.0 ns on
``apb_clk``), as the limits of the 125 MHz grade give them.

The partition at 8.0 ns is taken through its clock tree and routing to its views in the trial root, and the top
is synthesized and placed against those views. The top times the template broadcast, the window and the results
against the partition's timing view, which carries the partition's own port registers and clock insertion (2.349 ns
mean at the slow corner, against 2.287 ns at 9.09 ns). The partition at 8.0 ns synthesized to 13,799 cells, and
the committed floorplan hook sized the same die from them as in revision B (539.12 x 470.56 um); its 1,362 pins lie
exactly where revision B's lie. Revision B's top floorplan therefore holds unchanged, with channels of 12.88,
39.56 and 12.88 um. The partition's whole flow took 57 s of stage time.

Every run used 4 threads for layout and 4 for synthesis, one flow at a time. The stage keys hash content, so a
second ``make trial-c`` reran no layout stage and took 1 min 7 s. The last clean run was made at commit d7e2ccf,
whose RTL, constraints, flow and hooks are unchanged from 3fd81d8. In that run the whole of ``make trial-c`` took
3 min 54 s, with these stage times:

============  =============  =======
stage         partition (s)  top (s)
============  =============  =======
synthesis     4.6            13.4
floorplan     2.4            7.9
placement     7.2            15.4
clock tree    7.7            not run
routing       19.3           not run
final, GDS    8.2            not run
timing views  7.1            not run
============  =============  =======

The raw reports stay in ``build/trial_c/reports``: for each layout ``groups.txt`` (the worst 20 endpoints of every
path group) and ``groups_full.txt``, ``classes.txt`` (every failing endpoint sorted by the units at its two
ends), ``units.txt``, ``sram_reads.txt``, ``partitions.txt``, ``merge.txt`` and ``neighbour.txt``.
The worst 20 endpoints of each path group at both levels are kept in runs/excerpts (``trial_c_match_partition_groups.txt``
and ``trial_c_lauderet_groups.txt``), copied there by ``make trial-c-report``.

Partition
---------

The partition meets 8.0 ns at placement with 0.441 ns to spare.

============  ==============  ===============
path group    8.0 ns, placed  9.09 ns, placed
============  ==============  ===============
``core_clk``  +0.441 ns       +1.095 ns
asynchronous  +2.918 ns       +2.973 ns
============  ==============  ===============

All of the worst 20 endpoints are window registers behind ``win_hits``, whose budget is 45% of the period, so they
lose about 0.6 ns of the 1.09 ns::

  0.441  win_hits[82] -> u_window_shifter.g_lane[1].g_layer[1].window[1]$_DFF_P_/D
  0.508  win_hits[144] -> u_window_shifter.g_lane[1].g_layer[2].window[0]$_DFF_P_/D
  0.528  win_hits[168] -> u_window_shifter.g_lane[0].g_layer[2].window[31]$_DFF_P_/D

The worst paths of the other classes keep more: window to match bits +0.789 ns (+1.576 ns at 9.09 ns), template
port registers to match bits +0.872 ns, template ports +1.163 ns and result ports +1.549 ns.

Revision B's partition sign-off left 20 setup endpoints with less slack than the 1.09 ns between the periods. All
of them are lane-1 window registers, and all keep between 0.508 and 1.165 ns at 8.0 ns:

=========================  =================  ========  ========  =======
window register of lane 1  worst input        9.09 ns,  9.09 ns,  8.0 ns,
                           at sign-off        sign-off  placed    placed
=========================  =================  ========  ========  =======
``g_layer[7].window[28]``  ``win_hits[490]``  +1.004    +1.632    +1.072
``g_layer[6].window[22]``  ``win_hits[421]``  +1.011    +1.614    +0.878
``g_layer[0].window[38]``  ``win_hits[45]``   +1.027    +1.562    +0.833
``g_layer[2].window[16]``  ``win_hits[161]``  +1.028    +1.572    +1.103
``g_layer[6].window[23]``  ``win_hits[421]``  +1.034    +1.740    +1.018
``g_layer[2].window[14]``  ``win_hits[161]``  +1.034    +1.561    +1.096
``g_layer[3].window[0]``   ``win_hits[208]``  +1.034    +1.350    +0.629
``g_layer[0].window[37]``  ``win_hits[44]``   +1.045    +1.601    +1.075
``g_layer[2].window[17]``  ``win_hits[161]``  +1.047    +1.380    +1.080
``g_layer[6].window[38]``  ``win_hits[428]``  +1.055    +1.749    +0.948
``g_layer[6].window[19]``  ``win_hits[419]``  +1.057    +1.572    +1.010
``g_layer[2].window[8]``   ``win_hits[146]``  +1.057    +1.627    +1.115
``g_layer[2].window[0]``   ``win_hits[145]``  +1.059    +1.282    +0.508
``g_layer[2].window[20]``  ``win_hits[153]``  +1.061    +1.614    +1.077
``g_layer[5].window[26]``  ``win_hits[362]``  +1.062    +1.610    +1.069
``g_layer[0].window[24]``  ``win_hits[33]``   +1.065    +1.681    +1.130
``g_layer[0].window[25]``  ``win_hits[33]``   +1.070    +1.597    +1.165
``g_layer[0].window[22]``  ``win_hits[33]``   +1.078    +1.876    +1.047
``g_layer[2].window[13]``  ``win_hits[159]``  +1.084    +1.637    +1.082
``g_layer[1].window[19]``  ``win_hits[95]``   +1.087    +1.529    +0.905
=========================  =================  ========  ========  =======

The routed partition at 8.0 ns, timed by the flow on its extracted wires with its own tree, keeps +0.479 ns
(``win_hits[45]`` to ``g_layer[0].window[38]``), against +0.901 ns at 9.09 ns, where sign-off read +1.004 ns. The
window paths should therefore sign off at about +0.4 to +0.5 ns. No partition path needs a change for revision C.

Top
---

============  ============================================  ===============
path group    8.0 ns, placed                                9.09 ns, placed
============  ============================================  ===============
``core_clk``  -0.823 ns, 52 endpoints, total -28.360 ns     +0.292 ns
path delay    -0.184 ns, 1 endpoint (resets and crossings)  +1.752 ns
asynchronous  +2.973 ns (recovery)                          +4.102 ns
``apb_clk``   +7.163 ns                                     +7.730 ns
============  ============================================  ===============

The worst 20 endpoints of ``core_clk`` are all ``cand_tready`` paths. The 53 failing endpoints fall into three
classes, and several classes without a failure are within a few tens of picoseconds:

=========================================  =========  =========  ========================
class (start unit to end unit)             endpoints  worst      9.09 ns, placed
=========================================  =========  =========  ========================
``cand_tready`` to ``u_candidate_output``  45         -0.823 ns  +0.292 ns
``u_register_block`` to itself             7          -0.364 ns  +1.887 ns
``u_apb_bridge`` to ``u_register_block``   1          -0.184 ns  +1.752 ns (9.0 ns bound)
``u_seam_join`` to a merge slice           none       +0.032 ns  +0.484 ns
a merge slice to ``u_seam_join``           none       +0.035 ns  +0.562 ns
SRAM port-0 read data                      none       +0.454 ns  +0.981 ns
=========================================  =========  =========  ========================

The placed top misses the plan's mark of 5% of the period (0.4 ns) by 0.42 ns.

Candidate ready
~~~~~~~~~~~~~~~

``cand_tready`` reaches 45 registers of ``candidate_output`` (the pointers, the fill count and the output
register). Against the budget of 5.0 ns outside, counted from the ideal clock::

     5.000    5.000 ^ input external delay
     0.305    5.305 ^ cand_tready (in)
     0.462    5.767 ^ load_slew16158/X (sky130_fd_sc_hd__buf_1)
     0.207    5.974 v rebuffer10348/Y (sky130_fd_sc_hd__inv_6)
     0.105    6.079 ^ rebuffer10349/Y (sky130_fd_sc_hd__inv_16)
     0.293    6.372 ^ _13799_/X (sky130_fd_sc_hd__or2_4)
     ...      (inv_12, inv_2, nand2_4, nor2_1, clkbuf_2, nand2_1)
     0.427    7.878 v _14622_/X (sky130_fd_sc_hd__a32o_1)
    -0.675    7.055   library setup time (sdfrtp_1)
    -0.823   slack (VIOLATED)   to u_candidate_output.read_pointer[1]

Of the 2.878 ns after the input delay, 0.77 ns are the port net and a ``buf_1`` that repair put on it: the
registers stand about 0.9 mm west of the east pins, at x = 1,822 um on average. Six gates and four repair
inverters and buffers take 2.11 ns, and the reset flip-flop's setup 0.675 ns. Synthesis did not keep the RTL's form,
in which ``cand_tready`` only selects between two prepared next states: it reaches the pointer register through six
gates. Against the neighbour clock the path fails by 1.32 ns (below).

The plan's fix holds, with one addition. With the output and pointer registers at the east pins, two or more
buffered copies of ``cand_tready`` and a late select in front of each register, the path is about 0.2 ns of wire,
0.3 ns of buffers and a 0.35 ns select. Against the neighbour clock at the mean insertion it has 1.56 ns for this
with a reset flip-flop and 1.76 ns with a flip-flop without reset, so it would keep about +0.7 ns, more if this
stage takes its clock later within the skew target. The select must survive synthesis, so it belongs behind a
small wrapper that synthesis keeps, as the clock gates are.

Register block in the north spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placer moved the register block out of the central gap into the north spine. The DEAD_SECTOR written copy
(128 registers and their clock gates), the five frame counters, the run enable, the requested page and mute stand
at mean heights of 1,268 to 1,344 um, the reply registers at about 600 um, and the APB bridge rose from about 100
to 418 um. Its two failing classes come from that spread. ``runs_dropped[0]`` stands at the south end of the
middle channel and its adder 0.5 mm north of it, which costs 1.2 ns of buffers ahead of four full adders (3.3 ns),
and the sum fails by 0.364 ns. The APB crossing to ``reply_data[18]`` fails its 8.0 ns bound by 0.184 ns through 24
cells, 14 of them repair buffers and inverters.

Three variants of the top's placement, each in its own root against the same partition views, tell where this
comes from and what holds the block in place (``make trial-c-variants``). The last two columns are the variant
"region" described below, with the frame counters free and held in the gap.

===========================  ===========  =========  =========  =============  ==========  ==========
figure                       revision B,  B1's RTL,  trial,     trial without  region,     region,
                             9.09 ns      9.09 ns    8.0 ns     timing-driven  counters    counters
                                                                placement      free        held
===========================  ===========  =========  =========  =============  ==========  ==========
synthesized cells            19,608       19,610     20,656     20,656         20,656      20,656
register block, mean height  234 um       259 um     1,158 um   1,233 um       357 um      332 um
central gap utilization      23.0%        23.0%      14.7%      9.2%           12.3%       14.4%
worst north spine cut        57%          57%        71%        64%            62%         61%
worst south spine cut        43%          44%        45%        46%            60%         58%
setup, placed                +0.292 ns    +0.321 ns  -0.823 ns  -1.846 ns      +0.045 ns   -0.083 ns
path delay, placed           +1.752 ns    +2.490 ns  -0.184 ns  -1.255 ns      +1.743 ns   +1.270 ns
recovery, placed             +4.102 ns    +2.626 ns  +2.973 ns  +2.481 ns      +3.305 ns   +0.103 ns
probe, gcell edges over      25           42         4,921      2,589          1,293       1,307
probe, tracks over           30           43         6,769      4,315          2,349       2,337
===========================  ===========  =========  =========  =============  ==========  ==========

Revision B1's RTL synthesized at 9.09 ns keeps the register block in the central gap, so neither B1's change nor
the partition views at 8.0 ns move it. No net that synthesis made at 8.0 ns moves it either.
``make trial-c-cause`` counts the nets that join the register block and the APB bridge to other units in both
synthesized netlists, where each unnamed logic cell belongs to the units that its outputs reach:

===========================================  ======  =======
nets of the register block                   8.0 ns  9.09 ns
===========================================  ======  =======
DEAD_SECTOR copy to the hit input            128     128
port-0 read return from the bank             65      65
port-0 requests to the bank                  46      46
from the APB bridge                          48      48
to the APB bridge                            35      34
``runs_dropped`` count from the seam join    8       8
frame events, control and shared logic       20      25
all                                          350     354
===========================================  ======  =======

The APB bridge has 170 and 172 such nets. The logic behind the block grew by 40 cells (635 against 595) and only 13
of its cells are shared with another unit (18 at 9.09 ns). The 8.0 ns netlist's other added cells lie mostly in the
hit input's own logic (+276), the merge slices (+519) and the seam join (+176), away from the block's boundary.

The side is decided where global placement starts. The flow's global placement starts every cell at the middle of
the die, which is the middle channel of the partition row. The register block leaves the row together with the
hit input's frame control and active-mask registers and the template sequencer, which moved 0.8 to 1.1 mm with it
between the two placements (``u_hit_input.beat_count`` from 338 to 1,318 um, the 112 active-mask registers from
246 to 1,301 um, ``u_sequencer.read_address`` from 455 to 1,317 um). That cluster is tied north by the hit input's
framing and by the beat-mask select, which the DEAD_SECTOR copy feeds and whose outputs enter the hit input's data
path. It is tied south by the APB bridge's 83 nets and the APB pins, and to both SRAM rows by the port-0 bus. It
leaves through the middle channel on the side that pulls harder at the start, and the pulls are close for both
netlists. Placed again from the flow's own database and constraints under other seeds (seed 1 is the flow's own),
B1's netlist at 9.09 ns goes north too:

====  ==========================  ==========================
seed  trial, 8.0 ns               B1's RTL, 9.09 ns
====  ==========================  ==========================
1     1,168 um                    243 um
2     1,175 um                    211 um
3     1,125 um                    1,176 um
4     1,122 um                    1,160 um
====  ==========================  ==========================

The figures are the register block's mean height after global placement (``make trial-c-cause``). At seed 1 both
land where the flow's placements did (1,158 and 259 um after repair and legalization). The 8.0 ns netlist went
north at all four seeds and B1's at two, so its added logic and tighter clock tip a balance that was already
close at 9.09 ns. Synthesis made no bus that could be removed, and the block stays in the gap only where placement
holds it there. In the trial the spread fills the north spine beyond its 60% guideline at four cuts (65 to 71%)
and sends the register traffic through the middle channel. The probe's tightest gcell, at the north end of that
channel, needs 140% of what detailed routing can fill, and 5.8% of the die is above 100%.

Fix: hold the register block, the APB bridge and the reset synchronizers in the central gap, where the floorplan
puts them, with a placement region drawn by the top's floorplan script from the south SRAM row's gap. The frame
counters are then about 2 mm from the hit input they count, a path that B1's RTL at 9.09 ns placed with +1.546 ns,
so about +0.46 ns at 8.0 ns. The ``runs_dropped`` sum still needs work: at revision B's sign-off it had +0.883 ns
from ``seam_join``, which leaves about -0.2 ns at 8.0 ns. Adding the 7-bit count to the low 7 bits while the upper
9 bits are incremented in parallel, and selecting the upper half by the carry, shortens the carry path to the low
seven bits and one select, without changing the cycle.

The variant "region" tries this fix (``make trial-c-region``). A hook of its own, run before global placement, draws
a region over the central gap between ``u_mask_sram5`` and ``u_mask_sram6``, level with the SRAMs, and puts into it
the register block, the APB bridge, both reset synchronizers and the logic that only they feed or that only they
drive (318 named and 517 logic cells). Global placement keeps every other cell out of a region, so the region stops
at the SRAMs' south edge and leaves the edge strip to the buffers of the APB, scan, clock and reset pins. A first
region that reached the core's edge pushed those buffers out under ``u_mask_sram5``. The frame counters and
``runs_dropped`` stay free and settle in the south spine just above the gap (mean heights 449 to 492 um), beside the
hit input's frame control and active mask, which follow the block south.

At placement the top then has no failing endpoint. The APB crossing keeps +1.743 ns (``reply_data[10]``), the
``runs_dropped`` sum +0.940 ns (``runs_dropped[0]`` to ``runs_dropped[14]``) and its valid from the seam join
+0.434 ns, and the frame counters +0.574 ns (``input_last`` to ``frames_accepted[15]``, +0.732 ns in the trial).
``cand_tready`` passes by 45 ps in ``core_clk``, but against the neighbour clock it still fails by 0.455 ns at the
mean insertion, so its own fix stands. Routing improves without coming back to revision B's figures. The active
mask and the frame control now sit in the south spine, their nets to the hit input cross the partition row in the
west channel, and the probe's tightest gcell lies at the north end of that channel (814 to 842 um, 1,118 to 1,145
um) at 147%. One north spine cut stays at 62%, and the south spine rises to 60%.

Holding the frame counters in the gap as well puts them about 2 mm from the hit input's framing logic
(``make trial-c-region TRIAL_GAP_KEPT_OUT=``). The worst of them then keeps only +0.035 ns (``input_last`` to
``frames_early[15]``), one seam-join path fails by 83 ps, and recovery to ``u_template_bank.g_port[0]`` drops to
+0.103 ns. With the core reset synchronizer also left out of the region, the same counters fail by 0.470 ns at 12
endpoints (the same command with ``TRIAL_GAP_UNITS="u_register_block u_apb_bridge u_apb_reset"``). The estimate
of +0.46 ns above does not hold, so the frame counters belong beside the hit input and the region holds the rest
of the block.

Merge and seam join
~~~~~~~~~~~~~~~~~~~

The merge slices and the seam join close at placement with 32 and 35 ps, and only because the placer packs them.
Placed without timing weights, 465 of that layout's 542 failing endpoints are merge and seam-join paths, the worst
at -1.846 ns. At revision B's sign-off the first three classes below had +0.416, +0.652 and +0.644 ns, so the same
layout would miss 8.0 ns by about 0.67, 0.44 and 0.45 ns.

================================  =======  =======  ==========  ==========
worst path                        8.0 ns,  8.0 ns,  9.09 ns,    9.09 ns,
                                  placed   untimed  revision B  revision B
                                                    placed      sign-off
================================  =======  =======  ==========  ==========
run registers to group registers  +0.032   -1.846   +0.484      +0.416
match bits to quadrant counts     +0.035   -0.300   +0.562      +0.652
group registers to slice minimum  +0.553   -1.038   +0.877      +0.644
slice minimum to the seam join    +0.743   -1.392   +1.147      +1.111
================================  =======  =======  ==========  ==========

The first path runs from ``seam_join``, which placement put in the middle of the south spine, to four slices
spread along 2.2 mm of it, up to 1.2 mm away. In each slice, ``run_start`` is compared with every position, the
result picks one template of each pair, and only then are the two chosen templates of each group compared
(``u_seam_join.run_start[3]`` to ``u_merge1.group_class[1][1]``: 22 cells, arriving at 7.22 ns). The second adds
the run starts of a quadrant in ``seam_join``, 0.9 mm from the slice that holds their match bits::

     0.610    0.610 ^ u_merge0.match_bits[5]$_DFF_P_/Q
     ...      (four repair buffers and an a21oi, 1.46 ns)
     1.218    3.290 v _24145_/SUM (sky130_fd_sc_hd__fa_1)
     0.783    4.073 v _24146_/COUT (sky130_fd_sc_hd__fa_2)
     1.128    5.201 ^ _24163_/SUM (sky130_fd_sc_hd__fa_2)
     1.044    6.246 v _24164_/SUM (sky130_fd_sc_hd__fa_2)
     ...      (nor2, nand2, nor2, a21oi, 0.97 ns)
     0.035   slack (MET)   to u_seam_join.quadrant_runs[0][3]

The third reduces a slice's eight groups to one through three levels of 9-bit compares and selects.

The plan has no fix for these. Four changes inside their stages, none of which moves a cycle, follow from the
paths:

* Each slice gets its own copy of the run registers (``run_start``, ``run_end``, ``run_wrap``, ``run_all``,
  ``run_valid``), loaded at the same edge from the same next state and placed beside the slice, so the long wire
  moves before the register.
* The template compares of the group stage are made for all four outcomes of each group's two pairs from the held
  templates, which do not change while the runs go by, so that only a four-way select follows ``in_range``.
* Each quadrant's run-start count moves into its slice, next to its match bits, with the one bit that it needs
  from the quadrant below it on the ring entering at the last adder. Only six bits a quadrant then cross to ``seam_join``.
* The slice minimum compares all 28 pairs of its eight group keys at once and selects the one that wins every
  compare, instead of three levels of compare and select.

SRAM read data (estimates)
~~~~~~~~~~~~~~~~~~~~~~~~~~

Read data leave each SRAM after the falling edge, 4.0 ns into the cycle. The read itself takes 1.19 to 1.66 ns with
the derate of 3.35.

================  ===================  =======  =======  =======
SRAM              port 0, 8.0 ns       port 0,  port 1,  port 1,
                  (bits under 1.0 ns)  9.09 ns  8.0 ns   9.09 ns
================  ===================  =======  =======  =======
``u_mask_sram0``  +0.611 (7)           +1.050   +1.912   +2.362
``u_mask_sram1``  +0.710 (9)           +0.999   +1.832   +2.489
``u_meta_sram``   +0.454 (13)          +1.016   +1.478   +2.382
``u_mask_sram2``  +0.549 (17)          +0.981   +1.598   +2.336
``u_mask_sram3``  +0.639 (8)           +1.062   +1.704   +2.161
``u_mask_sram4``  +0.693 (5)           +1.288   +1.540   +2.058
``u_mask_sram5``  +1.258 (0)           +1.880   +1.621   +2.126
``u_mask_sram6``  +1.200 (0)           +1.621   +1.654   +2.162
``u_mask_sram7``  +0.798 (4)           +1.112   +1.561   +2.105
================  ===================  =======  =======  =======

Port 1 keeps the plan's 1.0 ns at every capture register, with at least 1.478 ns. Port 0 does not: 63 of its 288
bits have less than 1.0 ns, and the worst is ``u_meta_sram``'s ``dout0[11]``::

     1.201    5.201 v u_template_bank.u_meta_sram.u_sram/dout0[11]
     0.337    5.538 v max_cap17116/X (sky130_fd_sc_hd__buf_2)
     ...      (four more repeaters)
     0.098    6.814 v rebuffer11763/Y (sky130_fd_sc_hd__inv_4)
    -0.462    7.268   library setup time
     0.454   slack (MET)   to u_template_bank.g_port[8].word[11]

Each port-0 capture register stands in the spine, because the edge strips keep registers out, so the read data
run from the SRAM's outer edge round the SRAM through 3 to 6 repeaters (0.7 to 1.6 ns). At 9.09 ns the same paths
had +0.98 ns and more at placement, and +0.009 ns at sign-off, once the routed SRAM clocks moved later. The plan's
fix is the one that the paths call for: the pin registers and the capture register of each SRAM in a group at its
west end, which takes most of the 0.7 to 1.6 ns off the half cycle.

Stream ports against the neighbour clock
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At placement there is no tree, so the planned insertion is put on the ideal clock, as flat timing does after
routing: the hit and candidate ports move onto a virtual clock with 6.5 ns of source latency, with the same port
delays and uncertainty, while ``core_clk`` gets a latency of 6.0 ns (revision B's mean) in one case, and revision
B's range in the other, where a setup check captures at 5.749 ns and launches at 6.247 ns. Revision B's routed
layout gave the right-hand column in flat timing.

=================  =======  =======  ========  ========  ========
setup              8.0 ns,  8.0 ns,  9.09 ns,  9.09 ns,  9.09 ns,
                   mean     range    mean      range     routed
=================  =======  =======  ========  ========  ========
hit inputs         +2.202   +1.951   +1.948    +1.697    +1.318
``cand_tready``    -1.323   -1.574   -0.208    -0.459    +0.100
candidate outputs  +0.856   +0.609   +2.002    +1.755    +1.274
=================  =======  =======  ========  ========  ========

The hit input register keeps its 4.4 ns with room: the worst input (``hit_tvalid``) passes two inverters on its way
to ``u_hit_input.input_valid``. The candidate outputs lost 0.73 ns between revision B's placement and its routed
layout, so at 8.0 ns they would keep only about +0.1 ns once routed; the output registers at the east pins, which
the ready fix already needs, take the 0.9 mm of output wire away as well. Hold against the neighbour clock is met
at placement (hit +0.635 ns, ready +2.235 ns, candidates +0.665 ns over the range).

Template broadcast, window and results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The paths into the partitions keep +2.834 ns (templates, ``u_partition3``), +3.244 ns (window) and +1.253 ns
(reset), and the results +4.478 ns. At placement the partition's clock pin is ideal, so its own insertion counts
in favour of every input: revision B's broadcast had +3.458 ns placed and +1.986 ns at sign-off, so the broadcast
at 8.0 ns should sign off with about +1.36 ns.

Cells
-----

==========================  ==========  ==========  ======  =========  =======
cells                       partition,  partition,  top,    top, B1,   top, B,
                            8.0 ns      9.09 ns     8.0 ns  9.09 ns    9.09 ns
==========================  ==========  ==========  ======  =========  =======
synthesized                 13,799      13,745      20,656  19,576     19,608
of them registers           2,939       2,939       9,692   9,692      9,691
logic in the placed layout  13,750      13,701      20,445  no layout  19,468
timing repair buffers       1,510       1,421       10,978  no layout  10,653
slew and load repair        9           18          5,734   no layout  4,988
port buffers                1,271       1,267       234     no layout  251
spare cells                 180         180         2,320   no layout  2,320
==========================  ==========  ==========  ======  =========  =======

The partition grows by 54 cells, 0.4%. The top grows by 1,080 cells against B1 at 9.09 ns, 5.5%, mostly small
inverting gates (nand2 +376, inv +248, o21ai +215), while ``a22o`` cells fell by 328. B1's RTL synthesized
against the partition views at 8.0 ns, in the "standard" variant, gave 19,610 cells. The slew and load row counts
the slew, capacitance and long-wire buffers. The 144 buffers beside the SRAM pins and the top's 40 tie cells are in
neither row.

Pictures
--------

.. figure:: trial_c_lauderet_placed.png

   The placed top at 8.0 ns, north up. Registers of ``candidate_output`` are green, ``register_block`` yellow,
   ``seam_join`` cyan, the merge slices magenta, the port-0 words red, ``hit_input`` dark green, the APB bridge
   dark magenta and the spare islands blue. The register block lies in the north spine above the middle channel.

.. figure:: trial_c_match_partition_placed.png

   The placed partition at 8.0 ns, north up: template input green, window shifter yellow, match bits cyan,
   accumulators magenta and spare islands red.

What was not run
----------------

The top's clock tree, routing and final timing were not run, so its hold, its recovery after the tree, the flat
timing across both levels and sign-off at 8.0 ns are unknown. The routing probe routes the placed top with the
clock still ideal and none of the later repair; its detailed route ended with no violation on all five placements,
so it says where the top is crowded, not that the final route will fail. The ``shift`` mode and the fast corner
were read only from the flow's one-line summaries (top setup at the fast corner +1.521 ns, partition +2.319 ns).
Revision B1 has no placed layout of its own, so its 9.09 ns placed figures come from the "standard" variant above.
The seed runs of the cause are global placement alone, at the slow corner, without the flow's repair and
legalization. The mean positions of single register groups and the ``runs_dropped`` sum in the region variant
(+0.940 ns) were read from the placed databases by one-off queries, not by a make target. The probe overflow that
remains with the region was not traced net by net. The projections to routed figures above take revision B's
differences between placement and routing, and are no more than that.
