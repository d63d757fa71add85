Synthesis at both sizes
=======================

Both levels were synthesized at the slow corner with every register kept, at ``LANES`` = 2 (the package as
committed) and at ``LANES`` = 1 (a scratch copy of the package under ``build/synth/lanes1``), with
``make cell-counts``. The top reads the partition and the SRAMs as black boxes, so its counts below leave out
its four partition and nine (or five) SRAM instances.

==========  ===============  ================  =================  ============
Level       ``LANES`` = 2    area (um2)        ``LANES`` = 1      area (um2)
==========  ===============  ================  =================  ============
Partition   13,796 cells     127,122           7,481 cells        72,187
Top         18,753 cells     not comparable    18,217 cells       not comparable
Total       73,937 cells                       48,141 cells
==========  ===============  ================  =================  ============

The partition has 2,939 registers at ``LANES`` = 2 and 1,881 at ``LANES`` = 1. Both totals lie below the
customer's estimate of 102,000 cells, and ``LANES`` = 2 lies nearest to it, so the planned size stands. Layout
adds buffers and the scan swap: the placed partition holds about 16,000 cells.

The top's area figure includes the black boxes at their view's size and is not a cell area. The counts move
with every RTL change; the figures above are from the RTL of the first placement.
