Revision C partition at 8.0 ns
==============================

The partition's RTL is unchanged from revision B. Revision C lays it out at 8.0 ns, with the port budgets as shares of
that period (``constraints/match_partition/grade_125.sdc`` ahead of the shared modes), and closes the global
route's overflow that revision B left.

Global route
------------

At 8.0 ns with revision B's settings, the whole global route ended 65 gcell edges over, one track each, spread over
the die with no two in the same 50 um square, and the incremental routes after repair ended 28, 4 and 42 edges over.
Every edge had free physical tracks, and detailed routing finished without a violation. The partition's flow held
back the platform's fifth of every layer's tracks, where the top holds back a tenth on the same evidence.

====================================================  ==========  ==================
change                                                whole route  last route before
                                                                   detailed routing
====================================================  ==========  ==================
revision B's settings at 8.0 ns                       65          42
up to 100 congestion passes, no repair on the routes  65          65
a tenth of the tracks held back                       0           1
and every net routed again after repair and diodes    0           0
====================================================  ==========  ==================

The router stopped improving after 26 passes whatever the limit, so the passes were not the cause. With a tenth
held back, the incremental routes after timing repair still ended 3 and 1 edges over, since each keeps the wires
that it does not touch. ``flow/common/final_global_route.tcl`` routes every net again once repair and the antenna
diodes are in, and ``flow/common/route_report.tcl`` closes with an empty incremental route run verbose, whose
congestion table gives the figure of the routes that detailed routing takes. The flow check reads both
(``make check-flow``).

Figures
-------

From the flow and the sign-off runs of the release (record runs/release_3_0.rst):

=====================================  =================  =================  ======================
figure                                 8.0 ns             9.09 ns            revision B, 9.09 ns
=====================================  =================  =================  ======================
setup, flow                            +0.134 ns          -                  +1.004 ns (sign-off)
setup, sign-off                        +0.202 ns          +0.801 ns     +1.004 ns
hold at the fast corner, sign-off      +0.089 ns          +0.089 ns      +0.077 ns
power, testbench workload              10.56 mW           9.76 mW     9.85 mW
global route, whole and last           0 and 0            the same layout    92 at the whole route
scan chains                            740, 741, 741,     the same           740, 741, 741, 741
                                       741
synthesized cells                      13,799             the same           13,745
=====================================  =================  =================  ======================

The worst setup path at 8.0 ns is a window input (``win_hits[144]`` to ``u_window_shifter``) in the flow's own
timing, +0.134 ns; the flow reads the partition below sign-off here, as it did at revision B.
