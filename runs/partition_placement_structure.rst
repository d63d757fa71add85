Match partition: placement structure and routing room
=====================================================

The match array reads every mask and window bit at many positions, so the partition is the most wire-bound
block of the design. A first global route of the stock placement put the met1 to met4 demand at 77% of the
tracks after the 0.2 adjustment, with 39.5% of the die above what the router was expected to fill. Five
placements of one netlist (13,410 cells) looked for a structure with less wire or more room. All five used the
same pins, keep-outs and flow settings.

Runs
----

=========================  ===============  ==============  ================================  =============
Run                        HPWL after DP    Setup (slow)    Global route                      Decision
=========================  ===============  ==============  ================================  =============
Baseline (pins only)       814,622 um       +1.009 ns       1,345,931 um, 39.5% of die over   kept
Anchored array             1,067,076 um     not timed       not run                           dropped
Input bands                995,755 um       +1.070 ns       not run                           dropped
Die for 48%, 598 x 522 um  not read         not timed       1,449,284 um, 34.3% of die over   not needed
Synthesis wire price 0.5   not read         not timed       1,292,176 um, 54.4% of die over   dropped
=========================  ===============  ==============  ================================  =============

Anchored array
  The mask copies were fixed in their bit's row at the middle of their group of columns, the window registers
  in their superlayer band at the middle of the columns that read them, and the match bits at the foot of
  their columns, then released after global placement. Wire rose by 31%: the placer of the baseline keeps the
  loads of each mask bit within about 45 um, which a grid of 16 um columns cannot.

Input bands
  Region constraints held the template port registers and the window shifter in the north 35% of the core,
  and the lane 1 port registers in the south eighth. Wire rose by 22% for no gain in timing. The baseline
  already keeps the order of the plan: the window shifter and mask copies lie at 240 um on average, the match
  bits at 76 um and the accumulators at 35 um, which ``make check-layout`` now holds.

Wider die
  Lowering the starting utilization to 48% (the plan's 600 by 520 um) lengthened the wires by 8% and cleared
  only a little of the crowding.

Wire price
  Synthesis that prices wire used 5% more area and made the crowding worse.

Routing probe
-------------

The question was settled by routing the baseline placement in detail with the clock still ideal::

  [INFO DRT-0199]   Number of violations = 0.

It took 8 s on four threads.

The router fills what global routing counts as over capacity, so the floorplan stays at 60% with the placement
left to the pins. ``make route-probe`` repeats this probe on every placement.

Not checked: routing after the clock tree and repair, which add cells and the clock's own wires.
