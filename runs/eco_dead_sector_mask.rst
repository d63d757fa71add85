Dead-sector mask ECO
====================

The dead-sector mask was added as an ECO on the frozen top's final database of commit c478cb0, with every frozen
cell locked. The RTL, model and testbench changes are patches in ``eco/``; the added logic is synthesized alone
(642 cells, 240 flip-flops behind 30 clock gates of 8) and joined to frozen nets by the script in
``flow/lauderet_eco``. Each layout run used four threads and started from a clean ECO build folder.

The ECO database is not signed off. Its function is right: the patched testbench's 11 runs pass on the patched
RTL and on the ECO netlist, the ECO netlist is proved equal to the patched RTL, and LVS, DRC, antennas, routing,
the grid and the drop pass. Its timing, slew, clock range, frozen placement and cell count miss, as below.

Attempts
--------

========================================  ============  ============  ===========  ==============  ============
run                                       new sinks     slow setup    cells added  slew misses     antennas
========================================  ============  ============  ===========  ==============  ============
gates of 16, four on a tap, read-back     6.50-6.76 ns  -1.072 ns     2,020        not read        19
select beside the register block
gates of 8, read-back select in the       6.21-6.37 ns  -0.931 ns     1,620        at least 1      2
north-west, clock judged on a trial
route, reset copy by arrival
reset from the hit input's own copy       6.21-6.36 ns  -1.147 ns     1,826        176 (sign-off)  0 (sign-off)
========================================  ============  ============  ===========  ==============  ============

The frozen range is 5.841 to 6.335 ns through both levels at the slow corner. In the first run each tap net took
four gates of 16 flip-flops and extracted at 160 to 200 fF against about 100 fF frozen, which cost 0.3 ns; the
RTL patch then gave each byte its own gate. In the rebuilt tree the north-west region has only four ungated leaf
input nets, so the 30 gates share them 8, 8, 8 and 6, and the coupling from the new data wires in the region
slows the two latest gates to 6.350 and 6.371 ns. The second run's worst path was reset recovery on the written
copy, over a new chain of about 30 buffers from the reset synchronizer. Taking the hit input's own reset copy,
on which its registers already meet recovery, removed it. The worst path is now the read-back::

  fail setup/func/ss_100C_1v60: -1.1595 ns (at least 0), u_apb_bridge.request_address[3]$_DFFE_PP_/Q to
       u_register_block.reply_data[16]$_DFFE_PP_/D; 26 of 22874 endpoints miss, by 9.688 ns in all
  fail slew/func/ss_100C_1v60: 176 pins over; worst load_slew29484/A 2.624 ns (at most 0.75)

The read-back and write nets run about 3 mm between the register block and the north-west, along the west side
of the partition row, since the middle channel is closed to them. The repair before routing estimated those
nets far shorter and weaker than the router made them, and the repair after routing did not restore the slews.
The next step would buffer the long nets at placement against routed-like wire values, keep the new data wires
off the north-west clock nets, and legalize with the frozen neighbours held, which would also remove the 56
one-site moves.

Sign-off of the ECO database
----------------------------

``signoff run signoff/lauderet_eco.toml --record`` on the third run's database::

  SIGNOFF FAIL lauderet-eco (not signed off): 26 passed; failed: frozen, slack, clocks, electrical, goals

Every miss stands in ``signoff/pending`` with its figure and cause. ``make eco-equiv``: EQUIVALENT (exit 0).

==================================  ===================  ===================  ==============================
figure                              frozen top           ECO top              run
==================================  ===================  ===================  ==============================
setup, func, slow corner            +0.375 ns            -1.160 ns            sign-off of each
hold, func, fast corner             +0.106 ns            +0.084 ns            sign-off of each
clock arrival, mean, slow corner    6.011 ns             6.053 ns             sign-off of each
clock-pin slew, typical corner      99 ps                160 ps               sign-off of each
cells added                         -                    1,874                sign-off, frozen check
cells moved                         -                    56 (one site each)   sign-off, frozen check
nets rerouted                       -                    3,962                sign-off, frozen check
synthesized cells, top              18,855               19,527               sign-off of each
all levels' cells                   73,798               74,475               sign-off of each
power, workload                     127.7 mW             128.0 mW             sign-off of each
top drop, worst rail                0.594%               0.596%               sign-off of each
testbench runs                      9 of 9               11 of 11             sign-off of each
mutants caught, all and control     100%, 85%            100%, 85%            sign-off of each
==================================  ===================  ===================  ==============================

The companion checks on the ECO database (``make checks-eco``):

* the feed points and the pin order equal the frozen database's;
* all nine chains shift intact, chain 0 now 2,879 flip-flops long with the 240 new ones at its end;
* no control output is unknown after reset, on the patched RTL and its synthesized netlist;
* flat timing misses setup by 1.144 ns in both modes at the slow corner (the read-back path), and meets hold
  (+0.481 ns slow, +0.067 ns fast), the neighbour ports and the clock limits: insertion 5.853 to 6.377 ns, skew
  0.523 ns at the slow corner;
* the summed drop is 0.603% at worst, and the worst via4 carries 80% of its limit;
* the north spine's cell region rose from 37.0% to 40.0%, within the 55% limit;
* the new flip-flops' clocks fail the frozen range (``make eco-clock-range``).
