RTL freeze: sign-off of both levels
===================================

The RTL was frozen at commit d973c55, after the partition testbench's ``reset_keep`` run showed the accumulator
folding the last match bits into the held results at the first edge of a reset. Both levels were then rebuilt
from a clean stage key with four threads (``make final abstract LEVEL=match_partition``, then
``make final LEVEL=lauderet``), and the sign-off command ran in full on each, the partition first, with
``--record``. The layouts are those of the files at commit 17eef57.

Two earlier top runs on the same layout failed for reasons that were fixed before this one:

* The first gave every partition 0 W in the power and drop analysis, since the partition's timing view carries
  no power (design review case S4). The top's configuration now loads each partition with the 9.61 mW of the
  partition's own run, and the summed drop check fails when the top's macro power lacks them.
* The second read a partition run older than the partition GDS that the top merged. A change of thread count
  between two partition builds had rebuilt the partition and restreamed its GDS, whose header carries a date,
  so ``lvs`` and ``levels`` found no run on that file. Both levels were then built and signed off in one
  sequence at the same thread count.

Verdicts
--------

::

  SIGNOFF PASS match_partition: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record
  SIGNOFF PASS lauderet: 30 passed; not applicable: frozen, rebuilt, faults, record

Lines from the top's run::

  PASS  slack        45 of 45 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  drc          3 of 3 items passed, 1057 s
  PASS  levels       1 of 1 items passed
  PASS  mutants      2 of 2 items passed
          note: survivor 91 (control): rtl/template_input.sv:79: u_partition1.u_template_input.template_valid is never reset
          note: survivor 99 (control): rtl/seam_join.sv:260: 'frame_has_runs | (quadrant_runs[q] != 6'd0)' stuck at 1
          note: survivor 105 (control): rtl/match_array.sv:65: u_partition1.u_match_array.match_valid stuck at 1

Figures
-------

================================  ==============  ==============  ===============================
figure                            partition       top             companion check
================================  ==============  ==============  ===============================
synthesized cells                 13,745          18,848          73,797 in all levels
setup slack, func, slow corner    +0.776 ns       +0.373 ns       +0.437 ns flat
hold slack, func, fast corner     +0.087 ns       +0.104 ns       +0.108 ns flat
setup slack, shift, slow corner   +13.49 ns       +2.113 ns       +1.877 ns flat
clock latency, slow corner        2.239 ns        6.117 ns        5.90 to 6.42 ns, both levels
clock skew, slow corner           0.168 ns        0.747 ns        0.529 ns, both levels
clock pin slew, typical corner    99 ps           126 ps          
utilization                       69.6%           66.1% (macros)  regions 37.7%, 30.8%, 18.6%
power, workload                   9.61 mW         128.4 mW        
static drop, worst rail           0.007%          0.054%          0.013% summed
router and DRC violations         0, 0            0, 0            
lines, branches covered           100%, 100%      100%, 100%      
mutants caught, all and control   96.7%, 85%      100%, 85%       
================================  ==============  ==============  ===============================

The companion checks (``make checks``) passed on the same layouts: all thirteen chains shift intact, no control
output is unknown after either reset, flat timing meets in both modes at both corners, the stream ports meet
against neighbours clocked at 6.5 ns (worst +0.254 ns, ``cand_tready`` setup at the slow corner), and the final
layouts meet their utilization, channel, pin and layer targets.

Not checked
-----------

Metal density fill is not added; the sign-off deck of a block does not judge density. The SRAM timing rests on
the macro's typical view with a 10% derate, so every SRAM figure is an estimate.
