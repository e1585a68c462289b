.. ----------------------------------------------------------------------------
.. design_review.rst
.. Review findings on the plan and their coverage
.. ----------------------------------------------------------------------------

==========================
Quandary-BVT Design Review
==========================

1 Findings
==========

The plan was reviewed by reading it against the requirements, working
concrete cases through it and recomputing its budgets. A second reading
added six cases (R2-1 to R2-6). Each finding is listed below with its failing
case, its severity, the fix and the bench run or flow run that covers it.
Bench runs are named by their plusargs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A one-cycle gap moves a block's bank requests to the drain's edge, so
       port A reads an address that port B writes on the same edge.
     - high
     - Free-running phase bit, requests only at even edges (spec 5.2, 5.3).
     - test=slots
   * - DR-2
     - The two bottom rows of a field are never served, and a rule keyed on
       row s-6 fails because 68 rows are not a multiple of the ring.
     - high
     - Window holds rows H-6 to H-1 after the last write, and per-row free
       flags (spec 5.4, 8.3).
     - test=sizes, test=workload
   * - DR-3
     - A start-of-field marker after block (30, 50) leaves rows that never
       complete, so me_ready stays low.
     - high
     - Markers authoritative, early SOF closes the field, blocks beyond the
       size dropped, short rows padded (spec 2.2).
     - test=markers
   * - DR-4
     - A core reset alone at row 30 joins two fields into one frame on
       fab_wr and shifts every later frame on fab_rd.
     - high
     - Frames framed by last and by a header with a field tag, close beat
       after a cut, prefetch seeks by tag (spec 6.2, 7, 9.3).
     - test=reset_core, test=reset_fab
   * - DR-5
     - A size change between fields ends a frame on the wrong beat and reads
       the old frame at the new width.
     - high
     - Each unit latches the size at its own field start, a size change makes
       the next previous field absent (spec 2.4).
     - test=sizes
   * - DR-6
     - A core reset pulse releases the fabric side of a crossing
       asynchronously, so fab_rd_ready can go metastable.
     - medium
     - Crossing reset handshake with synchronized flags (spec 9.4).
     - test=reset_core, test=reset_fab, sign-off crossings
   * - DR-7
     - After a long run of empty results, a stale write register matches a
       new request to the same ring address.
     - medium
     - Forwarding only from the previous slot, qualified by a valid bit
       (spec 5.3).
     - test=slots
   * - DR-8
     - A lookup at x = 0 clamps both columns into one bank.
     - medium
     - Corner limited to 0 to W-2 and 0 to H-2, edge weight saturating
       (spec 8.4).
     - test=edges
   * - DR-9
     - The SRAM read leaves 1.0 to 1.3 ns, and a port's DOUT pins span
       665 um.
     - medium
     - Read data registered beside DOUT with no logic, skew under 100 ps
       (spec 5.3, 10.4).
     - SRAM read capture slack 0.97 ns at placement (run 02); routed
       slow-corner setup met (runs 04 to 07); make check-clocks holds each
       read port's clock pin within 0.100 ns of its capture registers
       (run 25: 0.075 ns base, 0.082 ns ECO revision)
   * - DR-10
     - About 756 SRAM input hold endpoints would use the ECO's 3% allowance.
     - medium
     - Base hold repair with a 20 to 30 ps margin (spec 10.3).
     - 336 hold endpoints within 20 ps and 44 nets over 0.8 ns at
       placement, none within 20 ps after the clock tree (run 02)
   * - DR-11
     - The platform's 40 um macro halo leaves no rows in an 80 um channel.
     - medium
     - Halo 6 um on the pin edge and 1 um on the back edge, set by the
       floorplan script (spec 10.1).
     - CI floorplan check; global route without overflow once the gaps
       between macros were closed (runs 03 and 04)
   * - DR-12
     - At an 81:80 ratio crossing paths are timed 0.093 ns apart.
     - medium
     - set_max_delay -ignore_clock_latency and set_false_path -hold on every
       crossing path, each with its argument.
     - sign-off crossings, constrained and exceptions checks
   * - R2-1
     - Discarding up to the next fab_rd_last after a cut field either hangs
       the block or leaves every later field one frame late.
     - high
     - Header beat with a 16-bit field tag kept through a core reset, seek by
       tag and size (spec 2.4, 7).
     - test=markers, test=reset_core
   * - R2-2
     - A 34-row field ends with rows 32 and 33 in ring rows 0 and 1, and the
       next field's row 0 checks only row 2's slot.
     - high
     - Continuous ring base across fields, row 0 checks all three of its
       target rows (spec 5.1, 5.4).
     - test=sizes
   * - R2-3
     - A core reset clears the fabric side's handshake registers
       asynchronously while a beat is offered.
     - high
     - Crossing reset handshake, offered beat completed first (spec 9.4).
     - test=reset_core
   * - R2-4
     - The blend weights empty neighbours as vector 0 and error 127.
     - medium
     - Empty neighbours replaced in a fixed order, confidence defined
       (spec 8.5).
     - test=edges, test=workload
   * - R2-5
     - The second propagated candidate never reaches the result.
     - medium
     - Both candidates aged, the lower error kept (spec 3.1).
     - test=limits, test=workload
   * - R2-6
     - At a field boundary a lookup reads the slot that the new field's first
       write lands on, on the same edge.
     - high
     - Window closed when the SOF block is registered, first write at least
       three edges later (spec 8.3).
     - test=sizes, and the window check of every run

2 Findings during implementation
================================

The layout runs changed three parts of the plan. They are listed below in
the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I-1
     - Core Metal5 stripes run parallel to the Metal1 rails and block their
       via stacks to TopMetal1.
     - medium
     - Metal5 stripes over the macros only, rails joined straight to
       TopMetal1 (spec 10.2).
     - sign-off grid and ir checks (run 04)
   * - I-2
     - Cells in the 20 um gaps between back-to-back macros reach their
       fanout only across a macro, and global route overflows.
     - high
     - Gaps and column ends closed to placement (spec 10.1).
     - runs 03 and 04
   * - I-3
     - A 1 um side halo puts standard-cell n-wells within 1.8 um of the
       macros' wells and buried layer.
     - high
     - Side halo of 5 um (spec 10.1).
     - sign-off drc (runs 04 and 07)

3 Points settled in the specification
=====================================

The age saturates at the limit and an entry past it is empty, and the error
plus the age step saturates at 126 (spec 3.1). The lookup reads no macro for a
position outside the field or the window, so words 60 to 63 are never read
(spec 8.4). These are checked by test=limits and test=edges.
