Timing correlation of the final layouts
=======================================

Three engines time each final layout: the flow's own timing step (``flow/common/report_timing.tcl`` on the final
database), flat timing across both levels (``scripts/flat_timing.tcl``, as ``make check-flat`` runs it) and
sign-off. On revision B they disagree by up to 0.12 ns on the same endpoint. This record compares them endpoint by
endpoint on release 2.1's layouts and derives the margin that a flow closing to its own figure must keep.

Every figure below comes from the build of release 2.1's run of commit f3bd30f (record Release 2.1), read
unchanged: the partition's and revision B's final databases and SPEF, their flat timing inputs, revision B1's
final layout, and the sign-off runs ``match_partition``, ``lauderet`` and ``lauderet-b1`` of that release run.
Nothing was rebuilt.

How the table is made
---------------------

``make timing-correlation LEVEL=lauderet`` (and ``LEVEL=match_partition``, and ``make timing-correlation-b1``)
runs two sessions at each corner, each with ``scripts/timing_correlation.tcl``:

* the flow's session sources the flow's own timing step on the final database, which extracts and reads the
  SPEF exactly as ``make final`` does (the SPEF that it writes equals the release's byte for byte), writes the worst
  path to every endpoint, then reads sign-off's SPEF of the same corner into the same session and writes every
  endpoint again;
* the flat session sources the flat timing script on both levels' netlists and SPEF, without the neighbour clock,
  and writes every endpoint, with the worst path through each port of the four partitions.

``scripts/timing_correlation.py`` then reads sign-off's own slack at every endpoint from its timing facts
(``build/signoff/LEVEL/timing/func/CORNER/sta.tsv``), takes the worst four endpoints of each engine, the worst two
of each path group in each engine, the endpoint where the flow reads most above sign-off and above flat timing,
and a list of asked endpoints, and writes the table. It fails, naming the endpoint and the engine, when any engine
has no path to a chosen endpoint. ``make timing-correlation-bad`` asks for an endpoint that the design does not
have::

  correlation: FAIL u_template_bank.g_port[6].word[40]$_DFF_P_/D has no setup path in the flow's session (asked)
  ...
  correlation: FAIL 4 endpoints missing from an engine's report
  timing-correlation-bad: the table failed on the unknown endpoint, as it must

The top's sessions take 24 to 29 seconds on four threads, and the partition's 17. Setup is compared at the slow
corner and hold at the fast corner, both in func mode.

What each engine runs
---------------------

Sign-off's command lines and scripts stand in ``build/signoff/LEVEL/layout``, ``parasitics`` and
``timing/func/CORNER``. They were read, not run again.

==========================  ===============================  ===============================  ===============================
item                        flow                             flat timing                      sign-off
==========================  ===============================  ===============================  ===============================
timer                       the router's                     the router's                     OpenROAD's, one thread, one
                                                                                              session a mode and corner
layout                      final database                   both levels' final netlists      DEF exported to a database
                                                                                              of its own
extraction                  the router's, sky130A's          the flow's SPEF of each level,   OpenROAD's, the same calibre
                            calibre rules (max at slow,      each partition's read at its     rules, with via resistances
                            min at fast)                     instance                         set (mcon 9.3, via 4.5, via2
                                                                                              and via3 3.41, via4 0.38 ohm)
partition                   its timing view (.lib)           its netlist and SPEF             its timing view (.lib)
SRAM                        typical view, pin slew limits    the kit's typical view           the kit's typical view
                            removed
constraints                 ``func.sdc``, read before the    ``func.sdc``, read after the     ``func.sdc``, read after the
                            SPEF                             SPEF, SPEF read again            SPEF, SPEF read again
derates, uncertainty,       from ``func.sdc``                from ``func.sdc``                from ``func.sdc``; on-chip
common-path pessimism                                                                         variation set explicitly
port budgets                from one register chosen by      the same, among the registers    the same, among the top's own
                            at_mean_arrival on unextracted   of both levels                   registers, macros left out
                            wires
==========================  ===============================  ===============================  ===============================

All three read the same SDC, so the 5% derates, the SRAM's 3.35 late and 0.59 early, the uncertainties of 0.27 and
0.05 ns and propagated clocks apply alike, and all three remove common-path pessimism on register paths (0.487 ns
on SRAM 6's read in both the flow's path report and sign-off's). The flow's session on sign-off's SPEF confirms it:
on register-to-register paths it gives sign-off's slack to within 6 ps for setup at the top and 11 ps for hold,
except where sign-off reads more slack, by up to 48 ps for setup and 138 ps on one hold endpoint. Only the
extraction, the register that the port budgets count from, and the partition's view against its netlist are left.

Revision B's top
----------------

Slack in ns. The last but one column is the flow's session on sign-off's SPEF.

==================================================  ======  ======  ========  ===============  ===============
endpoint, setup at the slow corner                  flow    flat    sign-off  flow, sign-off   sign-off - flow
                                                                              SPEF
==================================================  ======  ======  ========  ===============  ===============
``g_port[6].word[18]``, SRAM 6 port-0 read          +0.132  +0.134  +0.009    +0.009           -0.123
``g_port[7].word[10]``, SRAM 7 port-0 read          +0.112  +0.110  +0.015    +0.015           -0.097
``g_port[4].word[15]``, SRAM 4 port-0 read          +0.151  +0.149  +0.064    +0.065           -0.087
``g_port[7].word[9]``, SRAM 7 port-0 read           +0.165  +0.164  +0.105    +0.106           -0.060
``cand_tdata[16]``, from ``cand_tready``            +0.349  +0.303  +0.265    +0.364           -0.084
``write_pointer[3]``, from ``cand_tready``          +0.555  +0.509  +0.500    +0.602           -0.055
``reply_data[2]``, crossing bound                   +1.548  +1.548  +1.701    +1.700           +0.153
``reply_data[15]``, crossing bound                  +1.804  +1.804  +1.966    +1.965           +0.163
``g_port[8].select``, recovery                      +3.095  +3.096  +3.243    +3.249           +0.148
``tpl_valid``, recovery                             +3.100  +3.101  +3.319    +3.324           +0.218
``request_address[15]``, from ``apb_psel``          +8.236  +8.235  +8.253    +8.252           +0.017
``request_write_data[2]``, from ``apb_psel``        +8.241  +8.239  +8.257    +8.256           +0.017
``request_write_data[7]``, from ``apb_psel``        +8.240  +8.239  +8.258    +8.256           +0.017
==================================================  ======  ======  ========  ===============  ===============

==================================================  ======  ======  ========  ===============  ===============
endpoint, hold at the fast corner                   flow    flat    sign-off  flow, sign-off   sign-off - flow
                                                                              SPEF
==================================================  ======  ======  ========  ===============  ===============
``u_window1.win_hits[264]``                         +0.115  +0.115  +0.086    +0.086           -0.028
``u_window1.win_hits[279]``                         +0.123  +0.123  +0.087    +0.087           -0.036
``u_window1.win_hits[467]``                         +0.118  +0.118  +0.088    +0.088           -0.030
``u_apb_bridge.request``, removal                   +0.100  +0.100  +0.097    +0.097           -0.003
``u_apb_bridge.apb_pslverr``, removal               +0.100  +0.100  +0.097    +0.097           -0.003
``u_window1.win_hits[370]``                         +0.109  +0.109  +0.106    +0.106           -0.003
``request_write_data[25]``, from ``apb_pwdata``     +0.158  +0.157  +0.152    +0.154           -0.006
``g_port[4].word[6]``, scan data input              +0.216  +0.197  +0.228    +0.244           +0.012
``spare_82_flop1``, scan data input                 +0.287  +0.287  +0.230    +0.231           -0.056
``u_partition2/win_hits[73]``, partition pin        +0.941  +0.870  +0.956    +0.956           +0.014
==================================================  ======  ======  ========  ===============  ===============

The partition
-------------

Flat timing gives the worst of the four instances; the partition's own ports are timed in it through the top's
real paths.

========================================================  ======  ======  ========  ===============  ===============
endpoint, setup at the slow corner                        flow    flat    sign-off  flow, sign-off   sign-off - flow
                                                                                    SPEF
========================================================  ======  ======  ========  ===============  ===============
``g_lane[1].g_layer[7].window[28]``, from ``win_hits``    +0.909  +3.211  +1.004    +0.998           +0.095
``g_lane[1].g_layer[6].window[22]``, from ``win_hits``    +0.901  +2.700  +1.011    +1.004           +0.110
``g_lane[1].g_layer[2].window[16]``, from ``win_hits``    +0.942  +3.459  +1.028    +1.022           +0.086
``g_lane[1].g_layer[3].window[0]``, from ``win_hits``     +0.987  +2.042  +1.034    +1.028           +0.047
``u_match_array.match_bits[6]``                           +1.093  +1.093  +1.149    +1.149           +0.056
``u_match_array.match_bits[10]``                          +1.272  +1.272  +1.384    +1.382           +0.112
``res_match[4]``, recovery from ``core_rst_n``            +1.849  +1.791  +1.910    +1.904           +0.061
========================================================  ======  ======  ========  ===============  ===============

========================================================  ======  ======  ========  ===============  ===============
endpoint, hold at the fast corner                         flow    flat    sign-off  flow, sign-off   sign-off - flow
                                                                                    SPEF
========================================================  ======  ======  ========  ===============  ===============
``port_return_mask[26]``, from ``tpl_return_mask``        +0.071  +0.516  +0.077    +0.068           +0.007
``port_address[4]``, from ``tpl_address``                 +0.074  +0.430  +0.080    +0.070           +0.006
``g_group[3].return_copy[51]``, scan data input           +0.109  +0.109  +0.109    +0.109           -0.000
``g_layer[1].window[38]``, scan data input                +0.120  +0.120  +0.115    +0.115           -0.005
``res_match[16]``, removal from ``core_rst_n``            +0.213  +1.288  +0.216    +0.206           +0.002
``template_enable[0]``, scan data input                   +0.265  +0.264  +0.247    +0.247           -0.018
========================================================  ======  ======  ========  ===============  ===============

Causes
------

**Extraction.** Both extractions use sky130A's calibre rules, but they are different extractors, and sign-off sets
the via resistances that the technology LEF lacks. Over every net of the top at the slow corner, sign-off's SPEF has
4 to 5% more resistance and 12 to 24% more coupling capacitance than the flow's, and 8 to 18% less total capacitance
on nets under 20 fF. Long driven nets therefore come out slower at sign-off and short ones faster. SRAM 6's read
data run from ``dout0[18]`` through eight repeaters; on the repeater net ``net30737`` sign-off extracts 123 fF and
333 ohm where the flow extracts 106 fF and 287 ohm, and the path arrives 0.137 ns later. The flow's session on
sign-off's SPEF gives +0.009 ns, sign-off's own figure, so the whole 0.123 ns is extraction. The same holds for the
other port-0 reads, the crossing bounds, the recovery paths and, with the opposite sign, the partition's
``win_hits`` paths (+0.095 ns at sign-off) and the top's hold on ``win_hits`` (0.028 ns less at sign-off). In a
trial session on the top's database, setting sign-off's via resistances on the technology before the flow's
extraction changed neither the SPEF of ``net30737`` nor any slack, so the flow's extractor does not take them from
there.

**The register that the port budgets count from.** ``at_mean_arrival`` picks the register whose clock arrival is
nearest the mean, and each input and output delay counts from that register's arrival. The flow's timing step reads
the SDC before it extracts, so it picks among arrivals without wires (``g_port[7].address[1]`` at the top, late
arrival 6.281 ns on sign-off's SPEF); sign-off reads its SPEF first and picks ``u_window0.g_row[1].row_bins[1]``
(6.384 ns). The inputs of the top therefore arrive 0.102 ns later at sign-off, which is the 0.099 ns between the
flow on sign-off's SPEF (+0.364 ns) and sign-off (+0.265 ns) on ``cand_tdata[16]``. Flat timing picks
``g_port[1].read_issued`` among the registers of both levels (6.297 ns), 0.043 ns after the flow's, so it gives
``cand_tready``'s paths 0.046 ns less than the flow. In the partition the two picks lie 7 ps apart, which is the
6 to 9 ps between the two on the ``tpl_*`` hold paths. On output ports sign-off reads up to 0.42 ns more than the
flow on sign-off's SPEF at the top and up to 0.16 ns more in the partition, about the pessimism of the clock path
that the launching register and the reference register share. Sign-off appears to remove it on these paths and the
flow's timer does not; this is read from the figures alone, since sign-off's reports list no output path.

**The partition's view against its netlist.** At the top the flow and sign-off end at the partition's pins, at the
hold and setup arcs of its timing view; flat timing follows the path to the register inside. The worst difference is
on ``u_partition2/win_hits[73]`` at the fast corner, where the view's hold arc gives 0.071 ns more than the flat
path. In the partition the port budgets are the specification's shares of the period, and the real paths of the top
are shorter: flat timing gives the ``win_hits`` inputs +2.0 to +3.5 ns and the ``tpl_*`` hold paths +0.43 to
+0.52 ns where the budgets give +0.9 and +0.07 ns.

**Revision B1's** ``fifo_dropped`` is +0.051 ns in the flow and in flat timing and +0.221 ns at sign-off; the flow on
sign-off's SPEF gives +0.220 ns, so the 0.169 ns is extraction too. Its SRAM reads and ``cand_tready`` paths
repeat revision B's figures to within 1 ps (``make timing-correlation-b1``).

Margin for revision C
---------------------

Over the top's 537 endpoints with less than 1.0 ns of setup slack in the flow, the flow reads at most 0.123 ns above
sign-off (SRAM 6's read) and 0.046 ns above flat timing (``write_pointer[3]`` from ``cand_tready``). Over the 12,613
endpoints with less than 0.3 ns of hold slack at the fast corner, it reads at most 0.056 ns above sign-off (a scan
data input of a spare flip-flop) and 0.019 ns above flat timing. In the partition the flow is the more pessimistic
for setup (by 0.047 ns at least) and reads at most 0.018 ns above sign-off for hold.

A flow that closes to its own figure must therefore keep 0.13 ns of setup slack at the top, 1.6% of the 8.0 ns
period, and its hold margin of 0.1 ns (``HOLD_SLACK_MARGIN``) covers the 0.056 ns. The partition needs no setup
margin beyond its own. Two changes would shrink the top's margin: reading the SDC after the SPEF in the flow's
timing step, which removes the reference-register term on port paths, and timing the last repair on an extraction
that matches sign-off's on long nets. The extraction term grows with wire length, and revision C moves the port-0
registers to the SRAMs (design review, row M1), so the margin must be measured again on revision C's final layout
with this target.

Not checked
-----------

Only func mode was compared, setup at the slow corner and hold at the fast one. Sign-off's output paths were compared
by slack only, because its path reports hold five paths a group and none of them ends at an output. Every SRAM
figure rests on the macro's typical view with derived derates and is an estimate.
