.. ----------------------------------------------------------------------------
.. integration.rst
.. Quandary-BVT notes for chip integration
.. ----------------------------------------------------------------------------

=================================
Quandary-BVT Integration Notes
=================================

1 Design
========

Quandary-BVT is the background vector tracker of a 1080p frame-rate
converter, built on IHP SG13G2 at 135 MHz. It is delivered as one hard
block named ``bvt``, with 14 two-port 256x32 SRAM macros inside and two
asynchronous clocks. The estimator connects on the west edge, the
interpolator on the east edge, and the memory fabric, clocks, resets and
scan on the south edge. The ports and protocols are given in the interface
specification, and the function in the specification.

Unless stated otherwise, the figures below come from run 25, the layout of
the RTL of commit fbbae59 made with the flow of commit 80091e5. The base
figures were measured on the base revision, which is the database of the
closure stage (flow variant ``closed``), and on sign-off's extraction of
it, one corner per timing session; figures quoted from sign-off come from
the sign-off run of the base inside ``make signoff`` of run 25. The
figures of the ECO revision are quoted from its own sign-off run inside
the same ``make signoff`` (section 10); apart from its abstract (section
8.2) and its timing models (section 9.1) it was not measured otherwise
for these notes.

2 Outline and pins
==================

2.1 Outline
-----------

The block is a rectangle with its origin at the lower-left corner of the
die. The boxes are listed below.

========= ===================================== ==================
Box       Corners (um)                          Size (um)
========= ===================================== ==================
die       (0, 0) to (2330, 1552)                2330 x 1552
core      (20.16, 18.9) to (2309.76, 1530.9)    2289.6 x 1512
========= ===================================== ==================

The die area is 3.616 mm2 and the core area 3.462 mm2. The outline was fixed
at RTL freeze and is the same in both revisions. In run 25 the core holds
the 14 macros and 35,702 placed standard cells (fill not counted), with
0.640 mm2 of standard-cell area and a utilization of 57.41% (sign-off).

2.2 Pin edges
-------------

Every signal pin is a rectangle that touches the die edge. Pins on the south
edge are on Metal2 and measure 0.2 x 0.72 um, and pins on the west and east
edges are on Metal3 and measure 0.72 x 0.2 um. Each pin is centred on a
routing track of its layer (0.48 um on Metal2, 0.42 um on Metal3). The port
groups are placed as follows in run 25.

============== ===== ====== ===== ====================== ===================
Group          Edge  Layer  Pins  Span along edge (um)   Pin pitch (um)
============== ===== ====== ===== ====================== ===================
me\_           west  Metal3 74    y 478.80 to 1071.00    7.98 or 8.40
ip\_           east  Metal3 53    y 480.48 to 1069.32    10.92 or 11.34
fab_rd\_       south Metal2 67    x 1023.36 to 1142.40   1.44 or 1.92
clocks, resets south Metal2 4     x 1144.32 to 1149.60   1.44 or 1.92
test and scan  south Metal2 20    x 1151.52 to 1185.60   1.44 or 1.92
fab_wr\_       south Metal2 67    x 1187.52 to 1306.56   1.44 or 1.92
============== ===== ====== ===== ====================== ===================

Within each group the control pins come first and the bus bits follow in
ascending order, from south to north on the west and east edges and from
west to east on the south edge. The south edge holds, from west to east,
fab_rd_valid, fab_rd_ready, fab_rd_last, fab_rd_data[0] to [63], rst_fab_n,
clk_fab, clk_core, rst_core_n, test_mode, scan_en, scan_in[0] to [8],
scan_out[0] to [8], fab_wr_valid, fab_wr_ready, fab_wr_last and
fab_wr_data[0] to [63]. The exact position of every pin is written to the
pin order file of the views (section 9). The north edge has no pin.

3 Clocks
========

3.1 Clock pins and periods
--------------------------

The two functional clocks are asynchronous to each other, so the chip must
not assume any phase between them. Every path between them inside the block
runs through a synchronizer or a dual-clock FIFO. The clock pins are listed
below.

======== =========== ============== ============ =====================
Clock    Func period Shift period   Pin centre   Layer
======== =========== ============== ============ =====================
clk_core 7.407 ns    40 ns (25 MHz) x 1147.68 um Metal2, south edge
clk_fab  7.5 ns      40 ns (25 MHz) x 1146.24 um Metal2, south edge
======== =========== ============== ============ =====================

Both clocks enter under the middle region of the block, between the two
macro columns. clk_core feeds 4,562 flip-flops and 26 macro clock pins.
clk_fab feeds 227 flip-flops and the two clock pins of the prefetch write
port.

3.2 Insertion delay and skew
----------------------------

The insertion delay is the arrival of the clock edge at the sinks, measured
from the clock pin of the block on the run 25 database. The table gives the
figures for an ideal edge at the pin, without the 5% on-chip variation
derate of the constraints, at each corner in a session of its own with
sign-off's extraction of that corner.

======== ======= ==================== ==================== ====================
Clock    Corner  Mean at flip-flops   Flip-flops, min/max  Macro pins, min/max
======== ======= ==================== ==================== ====================
clk_core slow    2.071 ns             1.754 / 2.668 ns     1.672 / 2.678 ns
clk_core typical 1.371 ns             1.157 / 1.802 ns     1.109 / 1.806 ns
clk_core fast    0.974 ns             0.819 / 1.308 ns     0.797 / 1.310 ns
clk_fab  slow    0.820 ns             0.792 / 0.855 ns     0.841 / 0.849 ns
clk_fab  typical 0.535 ns             0.518 / 0.556 ns     0.550 / 0.552 ns
clk_fab  fast    0.376 ns             0.360 / 0.394 ns     0.390 / 0.392 ns
======== ======= ==================== ==================== ====================

The earliest clk_core macro clock pins are the write clocks (B_CLK) of the
four background memories, 10 stages from the pin, against 15 to 17 stages
for the other 22. Sign-off drives the clock pins from
sg13g2_buf_2, which puts the mean arrival of clk_core at 2.560, 1.640 and
1.116 ns, and that of clk_fab at 1.177, 0.738 and 0.492 ns, at the slow,
typical and fast corners. The chip clock tree should treat each clock pin as
one sink with the mean insertion delay above plus the delay of its own last
driver.

The skew inside the block is closed by the block, and the chip needs to
plan only for the port registers. The port budgets of section 6 are counted
from the mean arrival at the registers, so the chip should balance its own
clock at the far registers to that mean. The clock arrives at every port
register within the distance listed below of that mean (sign-off of run 25).

======== ============== ======== ======== ========
Clock    Port registers Slow     Typical  Fast
======== ============== ======== ======== ========
clk_core 226            0.356 ns 0.267 ns 0.213 ns
clk_fab  134            0.030 ns 0.017 ns 0.015 ns
======== ============== ======== ======== ========

The project's own clock check of run 25 compares the port registers of each
interface among themselves, at the slow corner with the derate of the
constraints. The 121 port registers of the interpolator spread over
0.071 ns, the 43 of the estimator over 0.062 ns and the 132 of the fabric
over 0.058 ns, within the check's limits of 0.148 ns on clk_core and
0.150 ns on clk_fab. The base's last closure round delays early port
registers with buffers before their clock pins to keep them so, and the
interpolator's registers arrive about 0.3 ns after the mean of section
3.2. The block was timed against the budgets of section 6 with these
arrivals included.

The clk_core flip-flops as a whole spread over 0.917 ns at the slow corner
(sign-off). The gated beat buffer registers of the drain are the earliest,
and the read data registers of background memory 1 are the latest. That
spread is inside the block's own timing and needs no action at the chip.

4 Resets
========

rst_core_n and rst_fab_n are active low. Each is asserted asynchronously and
released through a two-flop synchronizer of its own clock, so the chip can
drive them from any source without timing them to either clock. Both clocks
must run while a reset is low, for at least 32 cycles of each. Each reset
may be asserted alone, and its effect at the ports is listed below.

============ ===============================================================
Reset        Effect at the ports
============ ===============================================================
rst_core_n   me_ready falls, and a lookup gets no response unless the core
             is out of reset from its request edge k to edge k+7. The ip_rsp
             outputs take vector 0, error 127 and confidence 0. On fab_wr
             the beat on offer is completed, and an open frame is closed by
             a close beat with fab_wr_last. fab_rd_ready falls within three
             clk_fab cycles, and the beats taken until then and those
             buffered in the block are discarded. The configuration
             registers return to their reset values.
rst_fab_n    fab_wr_valid, fab_wr_last and fab_rd_ready fall at once, and
             fab_wr_data is zero. Within six clk_core cycles me_ready falls,
             and it stays low until the core sees rst_fab_n released.
             Lookups answer with no answer (confidence 0) until the window
             has been filled again. The configuration registers keep their
             values, and the first field after the release has tag 1.
both         the union of the two.
============ ===============================================================

In either case the field in progress is abandoned, and the first field
after the reset has no previous field. The fabric must accept a short frame
on fab_wr and is expected to discard its stored frames after rst_fab_n
(interface specification, section 4.2). After rst_core_n rises, the third
rising edge of clk_core is the first at which a lookup is answered, and
me_ready rises no earlier than 480 cycles later, once the scatter memory has
been cleared. A transfer offered in the first cycle after a reset ends is
therefore held off by me_ready or fab_rd_ready until the block is ready.

5 Test
======

5.1 Scan chains
---------------

Every flip-flop is on one of nine scan chains, stitched by location after
placement. No chain mixes the two clocks. The chains of run 25 are listed
below, from its scan shift test on the base revision.

================ ========== ========= ============= ==============
Chain            Clock      Length    Input port    Output port
================ ========== ========= ============= ==============
0, 2, 3, 4, 6, 7 clk_core   570 each  scan_in[n]    scan_out[n]
1, 5             clk_core   571 each  scan_in[n]    scan_out[n]
8                clk_fab    227       scan_in[8]    scan_out[8]
================ ========== ========= ============= ==============

Chain n runs from scan_in[n] to scan_out[n]. The longest chain needs 571
shift cycles, which take 22.8 us at 25 MHz.

5.2 Test inputs
---------------

test_mode and scan_en are static in functional operation and must be held
at 0 there. In shift mode both are 1. test_mode bypasses the reset
synchronizers, so the reset pins then act directly, and scan_en opens every
clock gate and selects the scan input of every flip-flop. The clock gates
are sg13g2_slgcp_1 with their scan enable on scan_en.

5.3 Shift mode
--------------

In shift mode both clocks run at 25 MHz (40 ns). The scan ports carry an
external delay of 40% of the period (16 ns) on each side, with the driver
and load of section 6. Run 25 met shift-mode setup with 4.746 ns (slow
corner) and hold with 0.019 ns (fast corner) in sign-off. The macros are not
scanned, and their BIST ports are tied inactive inside the block.

6 Port budgets
==============

The block was closed to the external delays listed below, counted from the
mean clock arrival at the registers (section 3.2). Every input is driven
from sg13g2_buf_2 and every output drives 20 fF, as the chip is expected to
do at most. The chip must deliver inputs and take outputs within these
budgets at every corner. Both revisions meet them (section 10).

============ ========= ============== =============== ======== ======
Group        Clock     Input delay    Output delay    Driver   Load
============ ========= ============== =============== ======== ======
me\_         clk_core  0 to 3.0 ns    0 to 3.0 ns     buf_2    20 fF
ip\_         clk_core  0 to 3.7 ns    0 to 3.7 ns     buf_2    20 fF
fab\_        clk_fab   0 to 3.4 ns    0 to 3.4 ns     buf_2    20 fF
scan_in/out  chain's   0 to 16 ns     0 to 16 ns      buf_2    20 fF
============ ========= ============== =============== ======== ======

The minimum delay of 0 ns means that the chip may change an input at the
clock edge itself and that an output may be sampled with no hold margin
from the chip's wire. Every port is registered inside the block. The reset
pins carry no budget and are bounded only inside the block. clk_core,
clk_fab, rst_core_n, rst_fab_n and test_mode are driven from sg13g2_buf_2
in sign-off.

7 Power
=======

7.1 Supply pins
---------------

VDD and VSS are vertical TopMetal1 stripes, which are the block's supply
pins. The stripes of run 25 are listed below.

===== ========= ====== ======== ===== ======================== =========================
Net   Layer     Width  Pitch    Count West edges of stripes    Extent
===== ========= ====== ======== ===== ======================== =========================
VSS   TopMetal1 5 um   75.6 um  31    x 31.26 to 2299.26 um    y 18.27 to 1531.53 um
VDD   TopMetal1 5 um   75.6 um  30    x 41.26 to 2233.66 um    y 18.68 to 1531.12 um
===== ========= ====== ======== ===== ======================== =========================

Each VDD stripe lies 10 um east of a VSS stripe. The chip's TopMetal2 grid
should run horizontally over the block and connect to every TopMetal1 stripe
of its own net by vias. The block has no ring and no supply pin on a lower
layer. VDDARRAY! of the macros is joined to VDD inside the block.

7.2 Static IR drop
------------------

The limit is 3% of the supply on each rail, 36 mV at the typical 1.2 V
corner, and it covers the block and the chip's grid together, because their
drops add. The block's own drop was measured by the sign-off run of run 25
with ideal supplies at the TopMetal1 pins (30 VDD and 31 VSS stripes), on
the workload run at the typical corner (80.8 mW). It is listed below with
the share left for the chip, rounded down. The figures rest on the typical
corner alone and are an estimate.

===== ==================== ========================
Rail  Block drop (run 25)  Left for the chip's grid
===== ==================== ========================
VDD   0.124% (1.48 mV)     2.87% (34.5 mV)
VSS   0.128% (1.53 mV)     2.87% (34.4 mV)
===== ==================== ========================

The largest drops lie at (2036.4, 1057.9) um on VDD and (1028.9, 1016.4) um
on VSS. The chip's grid may therefore drop up to 34.5 mV on VDD and
34.4 mV on VSS between its supply and the block's TopMetal1 pins.

8 Layers and keep-outs
======================

8.1 Layers and obstructions
---------------------------

The block routes its signals on Metal2 to Metal5. Metal1 carries the cell
rails, and Metal5 also carries the supply stripes over the macros.
TopMetal1 is used only by the supply stripes of section 7.1, and TopMetal2
holds no shape of the block. The routed signal wire of run 25's base, as
sign-off counted it, is listed below by layer.

========== ==============
Layer      Signal wire
========== ==============
Metal2     495 mm
Metal3     821 mm
Metal4     385 mm
Metal5     470 mm
TopMetal1  none
TopMetal2  none
========== ==============

The abstract view obstructs Metal1 to TopMetal1 over the whole block from
(0, 0) to (2330, 1531.53). The chip must not route on these layers over the
block. TopMetal2 is free over the whole block, apart from the vias down to
the supply stripes. The 20.5 um strip along the north edge holds no shape of
the block on any layer, but it is part of the outline and should be left
free as well.

8.2 Antenna areas
-----------------

Each signal pin of the abstract gives the antenna areas that the block
presents on the pin's net, so that the chip's antenna check and repair can
judge the wire that the chip routes to the pin. ANTENNAGATEAREA is the sum
of the gate areas of the cell inputs on the net, and ANTENNADIFFAREA the
sum of the diffusion areas of the cell outputs and antenna diodes on it.
Both come from the cells' LEF views, and neither names a layer, so they
hold on every layer. The areas below are read from the abstracts that
``make views`` wrote from both revisions of run 25.

============================ ======================== ========================
Pins                         Base                     ECO
============================ ======================== ========================
clk_core, clk_fab            gate 2.9016 um2          gate 2.9016 um2
other inputs (142)           gate 0.1092 to 0.3146    gate 0.1092 to 0.2132
                             um2, scan_en 1.4508 um2  um2, scan_en 1.4508 um2
inputs with a diode          fab_rd_data[0], [49]     as in the base
                             and [52], fab_wr_ready,
                             ip_req_x[1], ip_req_x[8]
                             and me_data[71]
                             (diffusion 2.0154 um2)
outputs (111)                diffusion 0.7068 or      diffusion 0.7068 or
                             0.7086 um2               0.7086 um2
inputs the block does not    none                     none
read (30)
============================ ======================== ========================

Each of the seven inputs with a diode has one. scan_en drives one
sg13g2_buf_16 directly, which gives it the largest gate area of the
inputs. The 30 inputs without areas are fab_rd_last and the me_data bits
that the interface specification marks as ignored: they reach no cell
inside the block. The ECO revision resized the first cell behind 46 input
pins and added no diode on an input, so those 46 pins give other areas
than in the base. The chip must read the
abstract of the revision that it builds. The abstract gives no partial
metal area for the block's own wire from each pin to its cells, so the
chip's check counts only the chip's wire on each pin.

9 Timing views
==============

9.1 Files
---------

``make views`` writes the hand-off views of both revisions into
build/views/base/ and build/views/eco/. Each folder holds the files listed
below.

=================== ==================================================================
File                Content
=================== ==================================================================
bvt.gds             layout
bvt.lef             abstract with pins, antenna areas and obstructions
bvt.v               netlist without fill and tap cells
bvt_pins.csv        position, edge and layer of every signal pin
bvt_slow.lib        timing model at 1.08 V, 125 C, functional mode
bvt_typ.lib         timing model at 1.2 V, 25 C, functional mode
bvt_fast.lib        timing model at 1.32 V, -40 C, functional mode
bvt_slow.spef       parasitics at maximum RC, sign-off's extraction
bvt_typ.spef        parasitics at nominal RC, sign-off's extraction
bvt_fast.spef       parasitics at minimum RC, sign-off's extraction
bvt_func.sdc        functional constraints as the timer read them
bvt_shift.sdc       scan shift constraints as the timer read them
=================== ==================================================================

Each Liberty model is written in a session that loads only its own corner,
with that corner's parasitics, so that no arc of another corner enters it.
The models are written from constraints without a driving cell, so that the
chip times the block's inputs and clock pins with its own drivers. Clock
source latency is set to zero when a model is written, and the insertion
delay inside the block is part of every clocked arc.

The pins of section 2.2, the obstruction of section 8.1 and the antenna
areas of section 8.2 were read from the pin order file and abstract that
``make views`` wrote from both revisions in ``make signoff`` of run 25.
The comparison script of ``make views-compare`` found them alike (285
pins in the pin order file, 287 in the abstract, 2330 x 1552 um), with
antenna areas on the same 255 pins of both abstracts and other values on
46.

``make views-summary`` (scripts/liberty_summary.py) reads each Liberty
model's arcs per clock. On run 25's models it gives the figures below
(ns; clock to output at the tables' smallest load). Each model holds its
own corner's arcs: the fast model's clock to output is less than half the
slow one's.

========= ======== ================ ================== ================== ==================
Revision  Corner   clk_core         clk_core clock to  clk_fab            clk_fab clock to
                   insertion        output             insertion          output
========= ======== ================ ================== ================== ==================
base      slow     1.672 to 2.752   2.935 to 3.741     0.780 to 0.896     1.331 to 2.107
base      typical  1.109 to 1.876   1.906 to 2.400     0.510 to 0.591     0.854 to 1.286
base      fast     0.797 to 1.345   1.335 to 1.653     0.352 to 0.412     0.583 to 0.821
ECO       slow     1.699 to 2.759   2.960 to 3.766     0.787 to 0.914     1.337 to 1.806
ECO       typical  1.128 to 1.883   1.927 to 2.421     0.516 to 0.603     0.859 to 1.122
ECO       fast     0.810 to 1.350   1.351 to 1.669     0.356 to 0.423     0.587 to 0.748
========= ======== ================ ================== ================== ==================

The largest input hold constraint of clk_core is 1.476 ns at the slow
corner and 0.797 ns at the fast corner in the base (0.731 ns fast in the
ECO revision), since an input's hold is counted against the clock's
insertion inside the block.

9.2 Use by mode and corner
--------------------------

The views to load for each analysis are listed below.

================================ =========================================== ======================
Analysis                         Block views                                 Constraints
================================ =========================================== ======================
functional setup                 bvt_slow.lib, or bvt.v with bvt_slow.spef   bvt_func.sdc
functional hold                  bvt_fast.lib, or bvt.v with bvt_fast.spef   bvt_func.sdc
power and clock edges            bvt.v with bvt_typ.spef                     bvt_func.sdc
scan shift, setup and hold       bvt.v with the SPEF of the corner           bvt_shift.sdc
================================ =========================================== ======================

The Liberty models hold the functional mode only. Shift mode must therefore
be timed flat, on the netlist with the SPEF of each corner, and so must any
chip path that needs the block's internal clock skew.

The block's own hold margin is small in the base revision: sign-off of run
25 gives +0.057 ns at the slow corner and +0.019 ns at the fast corner,
at 40 ps of hold uncertainty (section 10). Those figures assume an ideal
edge driven by sg13g2_buf_2 at each clock pin and the block's extraction
alone. A chip that drives the clock pins with a slower edge, or whose
flat extraction couples other wires to the block's boundary nets, can
read the block's internal hold paths a few picoseconds worse. The Liberty
models hold no internal path, so the chip should time the block flat at
the fast and slow corners once, with its own clock drivers, to see them.
The ECO revision leaves +0.030 ns at the fast corner, at 60 ps.

10 Revisions
============

Two revisions are delivered on the same outline. The base revision tapes
out for the first stepping, and the ECO revision is the base re-signed at
the limits of the second stepping's fast-corner models. The differences are
listed below.

=========================== ======================== ========================
Item                        Base                     ECO
=========================== ======================== ========================
Hold uncertainty            40 ps                    60 ps
Maximum transition          1.2 ns                   0.8 ns
Setup uncertainty           3% of each period        3% of each period
Port budgets, driver, load  section 6                section 6
=========================== ======================== ========================

The ECO may only resize cells and add buffers, on at most 3% of the placed
instances, with setup still met. The clock tree, the macros, the pins and
the outline are frozen, so the pin order file and the abstract are the same
in both revisions, and ``make views`` compares them. The two revisions
differ in the netlist, GDS, SPEF and Liberty views, and the chip must load
the set of the revision that it builds. The view names and the choice of
views in section 9 are the same for both.

Sign-off counts 2.32% of the cells of run 25's ECO revision as changed
(627 added and 217 moved of the base's placed cells; 429 resized), against
the 3% allowed. The timing of each revision at its own limits is listed
below (sign-off of both revisions of run 25).

=========================== ======================== ========================
Item                        Base                     ECO
=========================== ======================== ========================
Setup WNS, slow             +0.542 ns                +0.563 ns
Hold WNS, slow / typ / fast +0.057 / +0.064 /        +0.119 / +0.108 /
                            +0.019 ns                +0.030 ns
Worst transition, slow      1.107 ns                 0.737 ns
Clock pin slew, typical     138.3 ps                 136.4 ps
Port skew, clk_core, slow   0.356 ns                 0.392 ns
Mean clock arrival, slow    2.560 ns clk_core,       2.559 ns clk_core,
(sg13g2_buf_2 at the pin)   1.177 ns clk_fab         1.184 ns clk_fab
Power, workload             80.8 mW                  81.1 mW
=========================== ======================== ========================

Both revisions meet their own transition limits at every corner. The
largest transition of the base, 1.107 ns at the slow corner, is at the
input of the buffer wire16100 and was measured on sign-off's extraction.
Sign-off ranks each pin against its own limit and names the A_ADDR[6]
input of background memory 2 instead, at 0.554 ns against the SRAM's
0.595 ns. The largest transition of the ECO revision, 0.737 ns at the
slow corner in sign-off's electrical check, is at the D input of
u_prefetch.buffer_beat[196].

Sign-off passes both revisions on every check. The worst setup path of
the base at the slow corner runs from an interpolator port register
(u_lookup.gen_bank[1].bank_request_y[3]) to the A_MEN input of background
memory 1, with 0.542 ns to spare, and that of the ECO revision from
me_valid to u_ingress.buffer_head[40], with 0.563 ns to spare against the
3.0 ns input delay of section 6.

The insertion delays of section 3.2 were measured on the base. With the
cells of the clock tree unchanged, the mean clk_core arrival at the
registers at the slow corner, as sign-off's clock check gives it, is 1 ps
earlier in the ECO revision than in the base (2.559 against 2.560 ns). The
project's clock check gives the port registers of the ECO revision within
0.069 ns (estimator), 0.080 ns (interpolator) and 0.067 ns (fabric) of
each other, and each macro read pin within 0.082 ns of its capture
registers.
