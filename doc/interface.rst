.. ----------------------------------------------------------------------------
.. interface.rst
.. Quandary-BVT ports, protocols and registers
.. ----------------------------------------------------------------------------

============================
Quandary-BVT Interface
============================

1 Ports
=======

All ports are listed below. Budgets are external delays on the named clock,
counted from the mean clock arrival at the registers. Every streaming
interface uses valid/ready: a transfer takes place at a rising edge at which
both are high. Once valid is high, it and the data hold until the transfer.

=================== ===== ====== ======== ===== ====== =============================================
Port                Width Dir    Clock    Edge  Budget Function
=================== ===== ====== ======== ===== ====== =============================================
me_valid            1     in     clk_core west  3.0 ns estimator packet valid
me_ready            1     out    clk_core west  3.0 ns block takes a packet
me_data             72    in     clk_core west  3.0 ns estimator packet
ip_req_valid        1     in     clk_core east  3.7 ns lookup request
ip_req_x            9     in     clk_core east  3.7 ns sub-block column, 0 to 479
ip_req_y            9     in     clk_core east  3.7 ns sub-block row, 0 to 269
ip_rsp_valid        1     out    clk_core east  3.7 ns lookup response
ip_rsp_vector       22    out    clk_core east  3.7 ns {vx, vy}, signed quarter-pel
ip_rsp_error        7     out    clk_core east  3.7 ns blended error, 127 = no answer
ip_rsp_confidence   4     out    clk_core east  3.7 ns 0 = no answer, 1 to 15
fab_rd_valid        1     in     clk_fab  south 3.4 ns previous frame beat valid
fab_rd_ready        1     out    clk_fab  south 3.4 ns block takes a beat
fab_rd_last         1     in     clk_fab  south 3.4 ns final beat of a frame (not used)
fab_rd_data         64    in     clk_fab  south 3.4 ns previous frame beat
fab_wr_valid        1     out    clk_fab  south 3.4 ns next frame beat valid
fab_wr_ready        1     in     clk_fab  south 3.4 ns fabric takes a beat
fab_wr_last         1     out    clk_fab  south 3.4 ns final beat of a frame
fab_wr_data         64    out    clk_fab  south 3.4 ns next frame beat
clk_core            1     in     none     south none   core clock, 135 MHz
clk_fab             1     in     none     south none   fabric clock, 133.3 MHz
rst_core_n          1     in     async    south none   core reset, active low
rst_fab_n           1     in     async    south none   fabric reset, active low
test_mode           1     in     static   south none   reset bypass and test
scan_en             1     in     none     south none   scan shift enable, clock gates open
scan_in             9     in     none     south none   chains 0 to 7 clk_core, chain 8 clk_fab
scan_out            9     out    none     south none   chain outputs
=================== ===== ====== ======== ===== ====== =============================================

2 Estimator stream
==================

2.1 Packets
-----------

me_data[71] selects the packet type. A block packet has the following layout.

========= =========================================
Bits      Field
========= =========================================
[71]      0
[70]      start of field (SOF)
[69]      end of row (EOR)
[68:58]   ignored
[57:47]   foreground vx
[46:36]   foreground vy
[35:29]   foreground error
[28:18]   background candidate vx
[17:7]    background candidate vy
[6:0]     background candidate error
========= =========================================

A configuration packet has the following layout.

========= =========================================
Bits      Field
========= =========================================
[71]      1
[70:68]   ignored
[67:64]   register address
[63:16]   ignored
[15:0]    value
========= =========================================

2.2 Configuration registers
---------------------------

The registers are listed below. A write sets the pending value, and the next
accepted SOF block makes every pending value active for its field. Width and
height are limited to their range when written, taking the whole 16-bit value
(300 gives 120, 0 gives 2). The other registers take the low bits listed. Writes to other addresses are
ignored. A core reset restores the reset values, and a fabric reset alone
keeps them.

======= ========== ====== ======= =============== ==================================
Address Name       Bits   Reset   Range           Function
======= ========== ====== ======= =============== ==================================
0       FG_HIGH    [6:0]  48      0 to 127        foreground error for exposure
1       BG_LOW     [6:0]  16      0 to 127        candidate error for exposure
2       AGE_LIMIT  [2:0]  3       0 to 7          oldest age that is kept
3       AGE_STEP   [6:0]  8       0 to 127        error added per field of age
4       WIDTH      [6:0]  120     2 to 120        columns of blocks
5       HEIGHT     [6:0]  68      2 to 68         rows of blocks
6       PREVIOUS   [0]    1       0 or 1          use the previous field's frame
======= ========== ====== ======= =============== ==================================

2.3 Acceptance and rate
-----------------------

me_ready is a register. It falls at the edge after the update unit starts
to wait, for a prefetched beat or for the project unit (for example while a
source row waits for its ring rows), and stays low until the wait ends. The
block accepts a configuration packet in any cycle in which me_ready is high.
It takes one block every two cycles, so an estimator that offers a block
every two cycles is never held back within a field or across a field
boundary, provided the fabric keeps up, with the following exceptions.

* At W = 3 the drain has no spare slot, and the estimator is held back for
  up to six cycles in all in a field. At W = 2 and W = 5 with H = 3 or 4 it
  is held back once in a field for up to two cycles.
* With the previous field present, a field of fewer than 21 blocks in rows 3
  to H-1 (W x (H - 3) < 21) is held back at its start while the first beats
  of the previous frame return (specification section 7).
* After a size change the first field of the new size can be held back
  while the rows of the field before it drain, and the next field that uses
  its previous field waits at its start while frames that no field uses
  leave fab_rd, one beat a clk_fab cycle (specification section 7).

me_ready is
low while a source row waits for its ring rows, while null blocks are
inserted, while the update waits for a prefetched beat, while the ingress
holds two packets, in a core reset, and during a fabric reset until the core
has seen rst_fab_n released (specification section 9.3). The ingress holds two packets when the
estimator offers them faster than the update takes them (specification
section 8.3).

3 Interpolator lookup
=====================

The lookup has no ready. A request with ip_req_valid high at rising edge k is
answered by outputs that change at edge k+6, and ip_rsp_valid is high for
exactly that cycle. A request is answered when the core is out of reset
from edge k to edge k+7, at which the response is sampled; a core reset
that falls in between clears the response. The data outputs change only with a response and otherwise hold.
A core reset sets them to vector 0, error 127 and confidence 0, which they
keep until the next response.
The answer is defined in the specification (sections 8.3 to 8.5). Lookups
never stall the other units, and the other units never delay a lookup.

The rows that a lookup is served from change at the edges given in the
specification's section 8.3, which are exact while the update does not
wait. A wait lasts until a beat of the previous field has crossed from
clk_fab, or until the drain has freed ring rows, which depends on fab_wr.
Its length is therefore not fixed at the ports. me_ready is low at the edge
after every cycle of waiting, but it is also low while the ingress is full
or null blocks are inserted, and a wait can hide behind those. A window
move is therefore known only within a range of edges.

* The range begins at the edge of section 8.3 computed as if the update
  never waited.
* It ends at the edge computed when every edge at which me_ready is low
  counts as one edge of waiting for every packet accepted before it whose
  move falls at the edge before it or later.

A lookup sampled from the first edge of the range to the edge before its
last may be answered with the window before or after the move, where the two
differ. At the last edge of the range the move has happened. Every other lookup has exactly one
answer. The range is a single edge as long as me_ready has not fallen since
it rose after the last reset, and it closes again once the estimator leaves
the ingress empty by both counts. After rst_fab_n falls, the window empties
between one and six edges later (specification section 9.3).

4 Fabric streams
================

4.1 Beats and frames
--------------------

Each beat is 64 bits. A block beat is ``{candidate 1, candidate 0}``, each an
entry of the specification's section 1.1. Each frame on fab_wr is a header
beat followed by the block beats of the field in raster order. fab_wr_last is
high on the final beat of every frame: the beat of block (H-1, W-1) for a
complete frame, or a close beat (two empty words) for a short one. The
header's layout is in the specification's section 6.4.

4.2 Fabric behaviour expected
-----------------------------

The fabric stores each frame written on fab_wr and returns every frame on
fab_rd in the order written, each exactly once and unchanged. A fabric reset
empties its store. The block finds the frame that it wants by its header and
takes every other frame from fab_rd and discards it, so no frame that a
later field cannot use stays in the fabric. It reads only frames that it
knows to be complete. A
frame that the fabric loses stalls the block until the next reset.
fab_rd_last is not read by the block. Note that a complete frame whose last
block has two empty candidates ends with a beat equal to a close beat.

While rst_fab_n is low, fab_wr_valid, fab_wr_last and fab_rd_ready are low
and fab_wr_data is zero.

5 Conflicts and their outcomes
==============================

Wherever requests can meet on one address or resource, the outcome is given
below.

=================================================== ==============================================================
Case                                                Outcome
=================================================== ==============================================================
Successive insertions into one block                applied in source raster order, the next slot forwarded
Two targets of one footprint in one bank            impossible, a footprint touches each bank once
Lookup read against update write                    never one address, by the window (spec section 8.3)
Lookup at a field boundary                          window emptied when the update takes the SOF block
Drain or clear against insertion                    separate edges of the slot, complete rows only
Drain against a new field in the same ring row      new source row waits for the free flag
Configuration against blocks in flight              takes effect at the next SOF only
SOF before the field is complete                    field closed short, frame ends with a close beat
SOF while no field is open                          opens a field
Block before any SOF, or after a complete field     dropped
Block beyond column W-1 or row H-1                  dropped until the next EOR or SOF
EOR before column W-1                               row padded with null blocks
Frame of a field that the next field does not use   discarded during the next field
Header not matching the wanted tag or size          discarded, seek continues
rst_core_n during a fab_wr beat                     beat completed, then close beat if frame open
rst_fab_n during a fab_wr beat                      beat withdrawn, the fabric is in reset too
Reset during a field                                field abandoned, next field has no previous field
Transfer offered in the first cycle after reset     held off by me_ready or fab_rd_ready low
=================================================== ==============================================================
