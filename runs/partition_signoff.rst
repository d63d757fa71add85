Match partition: sign-off
=========================

The routed partition of ``make final`` (the last run of the clock tree to GDS record) passes the full
sign-off. The command reads ``build/match_partition/final/match_partition.def`` and ``.gds`` and the
synthesized netlist, and the partition is tested in place by the top's testbench, as four copies. It took
about six minutes on eight jobs::

  signoff run signoff/match_partition.toml -j 8
  ...
  PASS  slack        42 of 42 items passed, 88 s
  PASS  lvs          9 of 9 items passed, 286 s
  PASS  drc          3 of 3 items passed, 352 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS match_partition: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults

A first run failed the bench, coverage, mutants, gate simulation, power and drop, because the top's testbench
instantiates the SRAMs and the partition's configuration did not name them::

  error run: the bench does not build: %Error-MODMISSING: rtl/template_sram.sv:16:3: Cannot find file
  containing module: 'sky130_sram_1kbyte_1rw1r_32x256_8' (a macro needs its [[macro]] entry, ...)

The configuration now lists the SRAM as a macro. The figures of the passing run were recorded once with
``--record`` into ``runs/signoff.csv``, and the run above compares with them.

Figures
-------

===========================================  ==================================
Figure                                       Value
===========================================  ==================================
Setup slack, slow corner, ``func``           +0.696 ns
Setup slack, fast and typical corners        +2.640 ns, +2.137 ns
Hold slack, fast, typical and slow corners   +0.083 ns, +0.162 ns, +0.403 ns
Shift mode (40 ns), setup and hold           +13.384 ns, +0.083 ns
Clock latency, mean at the slow corner       2.240 ns
Clock skew, port register skew               0.151 ns, 0.082 ns
Clock pin slew, typical corner               98 ps (limit 150 ps)
Router violations, DRC, LVS, antennas        0, 0, clean, 0
Power from the workload                      9.69 mW, of which the clock 3.92 mW
Static drop                                  0.007% (limit 1.0%)
Cell area, utilization                       165,311 um2, 69.7%
===========================================  ==================================

The worst setup path runs from a window input to the shifter, against its budget of 45% of the period::

  Startpoint: win_hits[401] (input port clocked by core_clk)
  Endpoint: u_window_shifter.g_lane[1].g_layer[6].window[0]$_DFF_P_
                                          0.6956   slack (MET)

The worst hold path at the fast corner, in both modes, is a window input straight into a shifter register
(``win_hits[214]`` to ``u_window_shifter.g_entry[3].window[10]``, +0.083 ns). The flow's hold repair padded
such paths to its margin of 0.1 ns on its own estimates. Equivalence with the synthesized netlist and with
the RTL passed with scan enable held low and the scan outputs left out.

What was not checked
--------------------

Flat timing with the top and the summed drop of both levels are the top's work. The partition's own drop
(0.007%) is fed over all its met4 supply pins at once, as the check does for a block.
