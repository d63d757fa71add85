=====================
Lauderet-TF interface
=====================

.. sectnum::

Lauderet-TF takes hit frames from the receiver on an AXI4-Stream without backpressure, sends candidates to the global trigger on an AXI4-Stream, and is set up over APB3.
This document gives what you see at the ports of ``lauderet`` and ``match_partition`` and at the registers.
The function behind them (framing, match rule, merge, candidate word and cycle budget) is in the Lauderet-TF specification, section Function.
It covers revision B (release 2.0), revision B1 (release 2.1) and revision C (release 3.0).
B and B1 differ only in CONTROL's mute bit and IDENT's revision field.
Revision C is B1's function in two grades, 110 MHz and 125 MHz, and differs from B1 only in IDENT's revision field and, in the 125 MHz grade, in the wait states of its faster ``core_clk`` (section Transfers and wait states).

Top ports
=========

Every port of ``lauderet`` is listed below.
The delays outside the block are in the Lauderet-TF specification, section Clocks, modes and constraints.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 10 38

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 110 MHz, or 125 MHz in the 125 MHz grade
   * - ``core_rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``apb_clk``
     - in
     - 1
     -
     - south
     - APB clock, 50 MHz, asynchronous to ``core_clk``
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - south
     - APB reset, active low
   * - ``hit_tvalid``
     - in
     - 1
     - ``core_clk``
     - west
     - a beat is present
   * - ``hit_tdata``
     - in
     - 128
     - ``core_clk``
     - west
     - bit b is phi bin b of the beat's superlayer
   * - ``hit_tlast``
     - in
     - 1
     - ``core_clk``
     - west
     - last beat of a frame
   * - ``cand_tvalid``
     - out
     - 1
     - ``core_clk``
     - east
     - a candidate is present
   * - ``cand_tready``
     - in
     - 1
     - ``core_clk``
     - east
     - the trigger takes the candidate
   * - ``cand_tdata``
     - out
     - 32
     - ``core_clk``
     - east
     - candidate word
   * - ``cand_tlast``
     - out
     - 1
     - ``core_clk``
     - east
     - last candidate of a frame
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_clk``
     - south
     - APB3 control
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_clk``
     - south
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - south
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - south
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - south
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - south
     - transfer failed
   * - ``scan_en``
     - in
     - 1
     - both
     - south
     - scan shift enable and clock-gate test enable
   * - ``scan_mode``
     - in
     - 1
     - both
     - south
     - selects the reset ports over the synchronizers
   * - ``scan_in``
     - in
     - 9
     - both
     - south
     - chain inputs, chain 8 on ``apb_clk``
   * - ``scan_out``
     - out
     - 9
     - both
     - south
     - chain outputs, tied low in the RTL and stitched in the layout

Hit stream
==========

Every ``core_clk`` cycle with ``hit_tvalid`` high is a beat, and the block takes it.
There is no ``hit_tready``.
``hit_tdata`` and ``hit_tlast`` are ignored while ``hit_tvalid`` is low.
Beat k of a frame carries superlayer k.

The outcome of a frame depends on its framing, the run enable and the spacing d, which is the number of cycles between the edge that samples its last beat and the edge that sampled the last beat of the previous accepted frame.
The first row that applies decides.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - frame
     - outcome
     - counter
   * - beats up to and including the first ``hit_tlast`` after ``core_rst_n`` is released, or after beat 7 came without ``hit_tlast``
     - ignored
     - none
   * - ``hit_tlast`` on beats 0 to 6 (the next beat is beat 0)
     - dropped
     - FRAMES_MALFORMED
   * - beat 7 without ``hit_tlast`` (the input then ignores beats as in the first row)
     - dropped
     - FRAMES_MALFORMED
   * - well formed, run enable 0
     - dropped
     - FRAMES_DISABLED
   * - well formed, run enable 1, d < 128
     - dropped
     - FRAMES_EARLY
   * - well formed, run enable 1, d >= 128 or no frame accepted since the core reset
     - accepted
     - FRAMES_ACCEPTED

A dropped frame never changes the spacing, so it never delays an accepted frame.
Beats that arrive while ``core_rst_n`` is asserted are ignored, and so are beats sampled before the fourth ``core_clk`` edge after it rises (the fifth with a lost sample).

Beats may come in the two cycles after an accepted last beat (edges E1 and E2).
They are held in the skid register and written to the hit buffer after the accepted frame's window is loaded, so they count for the next frame exactly as if they had not been held.
The accepted frame is matched on its own eight beats.

Candidate stream
================

The candidate stream follows AXI4-Stream.
A candidate is transferred at a ``core_clk`` edge at which ``cand_tvalid`` and ``cand_tready`` are both high.
Once ``cand_tvalid`` is high it stays high, with ``cand_tdata`` and ``cand_tlast`` stable, until the candidate is transferred, unless ``core_rst_n`` is asserted.
While ``cand_tvalid`` is low, ``cand_tdata`` and ``cand_tlast`` are zero.
The candidate word is given in the Lauderet-TF specification, section Candidate word.

Frames leave in the order in which they were accepted.
A frame's candidates leave in run order, with ``cand_tlast`` on its last candidate, and a frame with no run sends nothing.
When no candidate is held after the frame's edge E137, its first candidate is shown after edge E141 of the cycle budget (Lauderet-TF specification, section Throughput and latency), and while ``cand_tready`` is high its later candidates follow on consecutive cycles.
``cand_tvalid`` is high whenever the FIFO holds a candidate.

The FIFO holds 16 candidates, counting the output register.
At edge E137 a frame with r runs is admitted when the candidates held before that edge, including one that leaves at that edge, plus the lesser of r and 8 come to at most 16.
Otherwise every candidate of the frame is dropped and FRAMES_FIFO_DROPPED counts the frame.
Its frame number is still used, so the trigger sees a gap in the frame numbers.
``cand_tready`` can stay low for any time, and the hit stream is not affected.

In revisions B1 and C, CONTROL bit 2 (mute) lets the trigger stop the stream at a frame boundary.
When mute is 1 in the cycle that ends with a frame's edge E137, the frame is refused as if it did not fit.
None of its candidates is sent, FRAMES_FIFO_DROPPED counts it once, and its frame number is still used.
Frames admitted before that edge are sent in full, so a frame is sent whole or not at all.
A frame with no run sends nothing and is not counted, muted or not.
Mute acts on the admission alone.
Framing, acceptance, matching, the template scan, the dead-sector mask and every other counter, RUNS_DROPPED included, go on as with mute 0.
Once mute is back at 0, frames are admitted by the FIFO rule above.

APB
===

Transfers and wait states
-------------------------

The APB3 slave serves one transfer at a time.
The bridge takes a transfer when it is idle and sees ``apb_psel`` high, in the setup or the access phase.
It holds ``apb_pready`` low until the transfer is complete and then drives it high for one cycle, together with ``apb_pslverr`` and, for a read without error, ``apb_prdata``.
``apb_prdata`` is valid only in the completion cycle of a read and is not specified in other cycles, and ``apb_pslverr`` is zero whenever ``apb_pready`` is low.

The wait states depend on the ``core_clk`` period, on the phase between the clocks and on whether a synchronizer loses a sample to metastability.
They are given below for each grade.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - transfer
     - 110 MHz grade (9.09 ns)
     - 125 MHz grade (8.0 ns)
   * - register, or an error found by the core, handshake idle
     - 3 to 6
     - 3 to 6
   * - template memory, handshake idle
     - 6 to 9
     - 5 to 8
   * - added while the previous handshake closes
     - 1 to 3
     - 1 to 3
   * - while the bridge sees the core in reset
     - 1
     - 1
   * - any transfer while the core is alive and neither reset is asserted, at most
     - 11
     - 10

A transfer whose setup phase comes in the cycle after the end of a transfer served by the core finds that handshake still closing, and waits the added cycles before the bridge takes it.
In simulation, where no sample is lost, a transfer that finds the handshake idle takes the lower figure or one more, depending on the phase between the clocks.

The figures follow from the handshake in the Lauderet-TF specification, section Crossings.
Each step below is counted from the ``apb_clk`` edge that samples the setup phase.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - edge
   * - the bridge raises the request
     - the sampling edge
   * - the core's ``sync_bit`` shows the request
     - the second ``core_clk`` edge after it, or the third with a lost sample
   * - the core starts the access
     - the next ``core_clk`` edge
   * - ``ack`` rises
     - the start edge for a register or an error, 5 edges later for the template memory
   * - the bridge's ``sync_bit`` shows ``ack``
     - the second ``apb_clk`` edge after ``ack`` rises, or the third with a lost sample
   * - ``apb_pready`` rises
     - the next ``apb_clk`` edge
   * - the transfer completes
     - the next ``apb_clk`` edge

With T the ``core_clk`` period, ``ack`` therefore rises (n + 1) T + p after the sampling edge, where n is 1 for a register or an error and 6 for the template memory, and p, more than 0 and at most T, is the time to the first ``core_clk`` edge.
The transfer takes 3 wait states plus the number of whole ``apb_clk`` periods (20 ns) in that time.
The lower figure is that of p close to 0, and the phase (p up to T) adds at most one.
A lost sample in the bridge's ``sync_bit`` adds one wait state, and one in the core's adds T before ``ack``, which is at most one more because T is shorter than the ``apb_clk`` period.
The upper figure of the table counts these three apart, so it is the lower figure plus 3.
For the template memory at 125 MHz, for example, 7 x 8.0 ns holds 2 periods, which gives 5 to 8.
Counted together they cost less than their sum: a transfer takes at most 4 plus the whole periods in (n + 3) T, which is 8 for the template memory at 110 MHz and 7 at 125 MHz.

The bridge drops the request at the edge at which it raises ``apb_pready``.
The core's ``sync_bit`` shows it low at the second ``core_clk`` edge after that, and ``ack`` falls at the next edge.
The bridge's ``sync_bit`` shows ``ack`` low at the second ``apb_clk`` edge after it falls, and the bridge raises the next request at the edge after that.
A setup phase in the cycle after the end is sampled two ``apb_clk`` edges after the request fell, so it waits 1 cycle plus the whole periods in 2 T + p, where p is now the time from the fall of the request to the next ``core_clk`` edge.
With a lost sample on each side that is at most 2 plus the whole periods in 4 T.
The last row of the table adds the most that the template memory and the closing handshake can take, each counted with every lost sample at once.

Errors
------

A transfer ends with PSLVERR in the following cases.
It then has no effect, except for a template write cut short by a core reset (section Resets).

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - case
     - found by
   * - address not mapped, including 0x0050 to 0x007C
     - core
   * - template window with SRAM index 9 to 15, or 4 to 7 when ``LANES`` = 1
     - core
   * - write to a read-only register
     - core
   * - template write refused by the page rules (section Template memory)
     - core
   * - the bridge sees the core in reset, or not yet alive after a core reset
     - bridge, at once
   * - ``core_rst_n`` asserted during the transfer (section Resets)
     - bridge

Registers
=========

Registers are 32 bits wide at byte addresses, and ``paddr[1:0]`` is ignored.
Unused bits read as zero, and writes to them are ignored.
Every counter is 16 bits wide in bits 15:0, wraps, and is cleared only by ``core_rst_n``.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 14 42

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - IDENT
     - RO
     - 0x4C54_0132 in revision C, 0x4C54_0122 in revision B1, 0x4C54_0112 in revision B
     - [31:8] 0x4C5401, [7:4] revision (3 in revision C, 2 in revision B1, 1 in revision B, 0 in releases 1.x), [3:0] ``LANES`` (0x4C54_0131, 0x4C54_0121 and 0x4C54_0111 when ``LANES`` = 1)
   * - 0x0004
     - CONTROL
     - RW
     - 0x0000_0000
     - [0] run enable, [1] requested page, [2] mute (revisions B1 and C, section Candidate stream)
   * - 0x0008
     - STATUS
     - RO
     - 0x0000_0000
     - [0] latched page, [1] ``scan_busy``, [2] run enable, [11:8] frame number
   * - 0x0010
     - FRAMES_ACCEPTED
     - RO
     - 0
     - frames accepted
   * - 0x0014
     - FRAMES_MALFORMED
     - RO
     - 0
     - frames with ``hit_tlast`` on the wrong beat
   * - 0x0018
     - FRAMES_EARLY
     - RO
     - 0
     - well-formed frames less than 128 cycles after the previous accepted frame, with run enable 1
   * - 0x001C
     - FRAMES_DISABLED
     - RO
     - 0
     - well-formed frames with run enable 0
   * - 0x0020
     - RUNS_DROPPED
     - RO
     - 0
     - runs beyond the eighth, added once per frame
   * - 0x0024
     - FRAMES_FIFO_DROPPED
     - RO
     - 0
     - frames not admitted to the candidate FIFO, for lack of room or, in revisions B1 and C, by mute
   * - 0x000C, 0x0028 to 0x003C
     - none
     - none
     -
     - PSLVERR
   * - 0x0040
     - DEAD_SECTOR0
     - RW
     - 0x0000_0000
     - [15:0] superlayer 0, [31:16] superlayer 1, bit k masks bins 8k to 8k+7
   * - 0x0044
     - DEAD_SECTOR1
     - RW
     - 0x0000_0000
     - [15:0] superlayer 2, [31:16] superlayer 3
   * - 0x0048
     - DEAD_SECTOR2
     - RW
     - 0x0000_0000
     - [15:0] superlayer 4, [31:16] superlayer 5
   * - 0x004C
     - DEAD_SECTOR3
     - RW
     - 0x0000_0000
     - [15:0] superlayer 6, [31:16] superlayer 7
   * - 0x0050 to 0x007C
     - none
     - none
     -
     - PSLVERR
   * - 0x4000 to 0x7FFF
     - TEMPLATE
     - RW
     - kept
     - template memory (section Template memory)
   * - any other
     - none
     - none
     -
     - PSLVERR

STATUS bit 2 reads the run enable of CONTROL.
STATUS bits 11:8 equal FRAMES_ACCEPTED bits 3:0, which is the frame number that the next accepted frame will carry.
The latched page keeps its value while the run enable is 0.
RUNS_DROPPED counts the runs of every frame that reaches the merge, whether or not the frame is admitted to the FIFO.

Software tells the revisions apart by the revision field of IDENT.
Every revision B, B1 and C part has the dead-sector mask.
A release 1.x part has it only in its ECO database, which answers 0x0040 with OKAY where the frozen database answers PSLVERR.
Only revision B1 and C parts have mute.

CONTROL's fields are cleared by ``core_rst_n`` only, and a write sets them all together at the edge at which the core starts the access (Lauderet-TF specification, section Crossings).
To change mute alone, write CONTROL with the run enable and requested page that it already holds.
In revisions B1 and C a read of CONTROL returns mute in bit 2, and bits 31:3 read zero.
Mute shows in CONTROL alone, so a read of DEAD_SECTOR1 (0x0044) or of the template memory returns its own value whatever mute is.
In revision B, bit 2 of CONTROL reads 0 and writes to it are ignored, as for any unused bit.

The four DEAD_SECTOR registers hold the dead-sector mask.
A mask bit makes its eight bins count as hit in every frame that uses the mask, as if ``hit_tdata`` had carried ones there.
Which frame uses which mask is given in the Lauderet-TF specification, section Dead-sector mask, and what you see from APB is in section Requests that meet.

Template memory
===============

The TEMPLATE window addresses each SRAM word directly.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - ``paddr`` bits
     - meaning
   * - 15:14
     - 01
   * - 13:10
     - SRAM index, 0 to 8
   * - 9
     - page
   * - 8:2
     - word a within the page
   * - 1:0
     - ignored

For example, the lane-1 return mask of superlayers 4 to 7 in page 1, word 5, is SRAM 7 word 0x85, at 0x5E14.
The meta word of page 0, word 0, is at 0x6000.
The layout of each word is in the Lauderet-TF specification, section Template memory.
Reads return the 32 stored bits, the unused meta bits included.
The contents are undefined after power-up and kept through both resets.

Reads are always allowed.
Writes follow the page rules of the Lauderet-TF specification, section Pages and write protection, and a refused write ends with PSLVERR.

Resets
======

What each reset clears, and its minimum length, are given in the Lauderet-TF specification, section Resets.
At the ports you see the following.

* ``cand_tvalid`` is low from the second ``core_clk`` edge after ``core_rst_n`` falls, and held candidates are lost.
* After ``core_rst_n`` the run enable is 0, so frames are dropped and counted as disabled until software sets it, and every counter and the frame number start again from 0.
* ``core_rst_n`` also clears the dead-sector mask, so frames are unmasked until software writes it again.
* In revisions B1 and C ``core_rst_n`` also clears mute.
* ``apb_pready`` and ``apb_pslverr`` are low from the second ``apb_clk`` edge after ``apb_rst_n`` falls until the bridge leaves reset at the 4th or 5th edge after ``apb_rst_n`` rises.
* ``apb_rst_n`` has no effect on the hit and candidate streams, the registers or the counters.

An APB transfer passes through five phases, and each reset ends it as follows.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - phase of the transfer
     - ``core_rst_n`` asserted
     - ``apb_rst_n`` asserted
   * - not yet taken by the bridge
     - PSLVERR at once, not performed
     - not performed, no response
   * - request raised, access not yet started by the core
     - PSLVERR, not performed
     - performed in full if the core caught the request, else not performed, no response
   * - access in progress in the core
     - PSLVERR, with a template write either complete or absent (the word holds the old or the new value) and a register write undone by the reset
     - performed in full with its own address and data, no response
   * - ``ack`` raised, transfer not yet complete
     - true result, or PSLVERR if the bridge sees the reset before the acknowledge, the access having been performed
     - performed in full, no response
   * - complete, handshake closing
     - no effect on the transfer
     - no effect on the transfer

"True result" means the completion that the transfer would have had without the reset.
If the APB master holds a transfer across ``apb_rst_n`` instead of being reset with it, the bridge takes that transfer again once it leaves reset.
No access has a side effect beyond its own write, so a transfer performed twice leaves the same state.

After ``apb_rst_n`` rises, a transfer waits until the bridge leaves reset and then completes with the wait states of section APB.

After ``core_rst_n`` rises, the bridge answers PSLVERR until it sees the core alive.
The core sets ``core_alive`` at most 5 ``core_clk`` cycles after the release (45.5 ns in the 110 MHz grade, 40 ns in the 125 MHz grade), before the 4th rising edge of ``apb_clk`` in both grades.
The bridge's synchronizer shows it by the 6th edge, with one lost sample counted.
Every transfer whose setup phase is sampled at the 7th rising edge of ``apb_clk`` after ``core_rst_n`` rises, or later, is served normally.
An earlier transfer can end with PSLVERR, and is then not performed.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - APB template write and a port-1 read of the same word
     - never meet, because the page rules refuse every write to a page that port 1 can read
   * - APB template read and a port-1 read of the same word
     - both return the stored word
   * - CONTROL write changing the requested page, and a frame's last beat
     - the page is latched at acceptance, so a frame whose last beat is sampled after the write completes on APB uses the new page, one whose last beat comes before the transfer starts uses the old page, and one in between uses either, never a mix
   * - CONTROL write changing the run enable, and a frame's last beat
     - as for the page, with the frame accepted or counted as disabled
   * - clearing the run enable during a scan
     - the scan completes and its candidates are sent, and the scanned page stays refused, with ``scan_busy`` shown in STATUS, until the last port-1 read (edge E129), after which both pages can be written
   * - template write to the requested page while it differs from the latched page, with run enable 1
     - PSLVERR
   * - template write to the page that is neither latched nor requested, with run enable 1
     - performed
   * - a frame whose candidates do not fit in the FIFO
     - the whole frame is dropped and counted in FRAMES_FIFO_DROPPED
   * - CONTROL write changing mute (revisions B1 and C), and a frame's edge E137
     - The admission reads mute as it stands just before E137, and the core writes mute at the edge at which it starts the access. A value written at edge W therefore decides every admission from edge W + 1 on. A write that the core performs at E136 or earlier decides the frame, and one performed at E137 or later applies from the next frame with runs. Seen from APB, a frame whose E137 comes after the write completes uses the new value, one whose E137 comes before the setup phase uses the old, and one in between uses either. The frame is sent whole or not at all.
   * - mute set while candidates of admitted frames are in the FIFO or the output register
     - they are all sent, by the usual handshake, and only frames whose E137 comes later are refused
   * - mute 1 and a frame that would not fit, or that has more than eight runs
     - the frame is refused and FRAMES_FIFO_DROPPED counts it once, and RUNS_DROPPED still adds the runs beyond the eighth
   * - mute 1 and a frame dropped at acceptance (malformed, early or with the run enable 0)
     - the frame never reaches E137 and is counted only as section Hit stream gives
   * - an early frame after an accepted frame
     - the early frame is dropped and counted in FRAMES_EARLY, and the accepted frame goes on unchanged
   * - beats in the two cycles after an accepted last beat
     - held in the skid and written after the accepted frame's window loads, so both frames see their own beats
   * - a counter increment and an APB read of that counter
     - the read returns the value before or after the increment, the order is free
   * - two APB transfers
     - served one after the other, since the bridge takes the next only after the previous handshake has closed
   * - a reset and an APB transfer
     - see section Resets
   * - DEAD_SECTOR write and beat 0 of a frame
     - a write that the core performs at or before the edge that samples beat 0 applies to the whole frame, a later one from the next frame on; seen from APB, a frame whose beat 0 comes after the write completes uses the new mask, one whose beat 0 comes before the setup phase uses the old, and one in between uses either, never a mix
   * - DEAD_SECTOR write during a frame, between its beats, with idle gaps or while the run enable changes
     - the frame keeps the mask that it took at beat 0, and the next frame takes the new one
   * - DEAD_SECTOR write and beats held in the skid
     - the skid holds beats that are already masked, so the skid's order never changes which mask a beat gets
   * - DEAD_SECTOR write and a template write or page switch
     - served one after the other like any two APB transfers, and neither changes the other's state
   * - ``core_rst_n`` and a DEAD_SECTOR write
     - as for a CONTROL write in section Resets: the reset clears the mask, so a write in progress is undone, and a write that completes after the reset ends is kept
   * - ``apb_rst_n`` and a DEAD_SECTOR write
     - as for any register write in section Resets: performed in full if the core caught the request, else not performed, and the mask is never cleared by ``apb_rst_n``
   * - ``core_rst_n`` or ``apb_rst_n`` and a CONTROL write that changes mute (revisions B1 and C)
     - as for any CONTROL write in section Resets, so ``core_rst_n`` clears mute and undoes a write in progress, and ``apb_rst_n`` never clears mute

Partition ports
===============

``match_partition`` is identical in all four places.
Its inputs come from registers at the top, and every input but clock, reset, scan and ``win_hits`` is registered inside it.
Every output comes from a register.

.. list-table::
   :header-rows: 1
   :widths: 20 7 12 9 52

   * - port
     - dir
     - width
     - edge
     - contents
   * - ``core_clk``
     - in
     - 1
     - south
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - south
     - core reset, synchronized by the top
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - south
     - chains, ``scan_out`` tied low in the RTL
   * - ``win_hits``
     - in
     - 512
     - north
     - ``win_hits[64*s + i]`` = H[s][(32q - 16 + i) mod 128], i = 0 to 63
   * - ``tpl_valid``, ``tpl_first``, ``tpl_last``
     - in
     - 1 each
     - north
     - template present, first and last template of a frame
   * - ``tpl_address``
     - in
     - 7
     - north
     - word a within the page
   * - ``tpl_entry_mask``
     - in
     - 64 x ``LANES``
     - lane 0 north, lane 1 south
     - bit 64 lane + 8s + b = E[s][b]
   * - ``tpl_return_mask``
     - in
     - 64 x ``LANES``
     - lane 0 north, lane 1 south
     - bit 64 lane + 8s + b = R[s][b]
   * - ``tpl_offset``
     - in
     - 4 x ``LANES``
     - north
     - two's complement offset, bits 4 lane + 3 to 4 lane
   * - ``tpl_class``
     - in
     - 8 x ``LANES``
     - north
     - class
   * - ``tpl_enable``
     - in
     - ``LANES``
     - north
     - the template's valid bit
   * - ``res_done``
     - out
     - 1
     - south
     - high for one cycle when the frame's result is final
   * - ``res_match``
     - out
     - 32
     - south
     - bit p set when position 32q + p matched
   * - ``res_template``
     - out
     - 256
     - south
     - bits 8p + 7 to 8p, template number 2a + lane of the first match, 0 when none
   * - ``res_class``
     - out
     - 256
     - south
     - bits 8p + 7 to 8p, class of that template, 0 when none

A template whose tokens are registered at the partition's port at edge X is folded into the accumulators at edge X + 3.
A cycle with ``tpl_valid`` low folds nothing.
The template with ``tpl_first`` restarts every position, and the one with ``tpl_last`` makes ``res_done`` high in the cycle after its fold.
The ``res_*`` outputs hold the frame's result in that cycle and keep it until the next frame's first template is folded.
``win_hits`` must stay stable from the edge after the first template's port register to the edge after the last one's.
At the top these edges are E4 (port register of word 0), E7 (fold of word 0), E134 (fold of word 127) and E135 (capture by the merge), and the frame slice loads at E4 and not again before E132.
``core_rst_n`` clears the tokens, ``res_done`` and ``res_match``, and the other outputs keep their values.

Scan
====

In mode ``func``, ``scan_en`` and ``scan_mode`` are held at 0.
In mode ``shift``, both are 1 and both clocks run at 25 MHz.
The top's 9 chains and the way they pass through the partitions are given in the Lauderet-TF specification, section Scan and clock gating.
The order of the flops within each chain is set by the layout and handed over with the pin order.
