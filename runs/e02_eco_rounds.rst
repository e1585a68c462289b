.. ----------------------------------------------------------------------------
.. e02_eco_rounds.rst
.. Three ECO rounds on run 09 and the ECO sign-off run
.. ----------------------------------------------------------------------------

==================================================
ECO 02: three rounds on run 09 and their sign-off
==================================================

The ECO revision was built from the routed base of run 09 by eco/eco.tcl in
three rounds (`make eco`), each on sign-off's extraction of the database
before it. A round repairs transitions, then setup and hold, legalizes the
new and resized cells with every other cell locked, routes again only the
nets whose pins changed, repairs antennas and fills. The flow's own last
steps then write the database, netlist, SPEF and GDS.

The first round left 10 nets over 0.8 ns. Their routes run three to four
times their placement length around the macros (rd_addr[22]: 167 fF
extracted on 252 um of half perimeter), and the repair judges a net that it
touches on the placement estimate, so it saw them as met. One more net,
the scan enable tree, is held constant by the functional case analysis,
and the repair passes over constant nets.

::

  round 1  [INFO FLW-0971] before: 436 pins over transition, 1 over capacitance, 2 setup and 0 hold endpoints missing
  round 1  [INFO FLW-0972] 82 cells added, 221 resized, 91 moved, 0 removed of 34615 placed, 0.50% added or moved
  round 2  [INFO FLW-0972] 174 cells added, 63 resized, 20 moved, 0 removed of 34712 placed, 0.56% added or moved
  round 3  [WARNING FLW-0975] transition repair after hold repair left out: RSZ-0074
  round 3  [INFO FLW-0972] 3 cells added, 5 resized, 2 moved, 0 removed of 34897 placed, 0.01% added or moved

The second round left the test inputs free, as the flow does, and
estimated the nets it touched at three times the kit's wire RC. That
cured 9 of the 10 nets but hid hold at the fast corner, where two address
pins of scatter bank 1 then missed by 36 and 27 ps. The third round, with
the kit's wire RC again, mended both with three hold buffers. Detailed
routing ended clean in every round, and antenna repair took at most two
more routes.

Each round was timed as sign-off times it (`make eco-measure`, one session
for each mode and corner on sign-off's extraction). Setup and hold are the
worst of both modes:

=================================== ========== ========== ========== ==========
Item                                Base       Round 1    Round 2    Round 3
=================================== ========== ========== ========== ==========
Setup WNS, slow (ns)                -0.525     +0.279     +0.332     +0.336
Setup endpoints missing             2          0          0          0
Hold WNS at 60 ps, slow (ns)        +0.128     +0.114     +0.114     +0.114
Hold WNS at 60 ps, typical (ns)     +0.082     +0.087     +0.048     +0.090
Hold WNS at 60 ps, fast (ns)        +0.019     +0.011     -0.036     +0.021
Hold endpoints missing              0          0          2          0
Nets over 0.8 ns, slow (pins)       100 (436)  10 (48)    1 (2)      1 (2)
Nets over the limit, typ and fast   3 and 1    0          0          0
Pins over capacitance               1          0          0          0
Cells added since the base          0          82         282        285
Cells moved since the base          0          91         110        112
Cells resized since the base        0          221        283        288
=================================== ========== ========== ========== ==========

The counts of cells come from a comparison of each database with the base
by name, place and master, filler cells aside, which is not part of the
make targets. Sign-off's frozen check counts 259 cells added and 112
moved, 1.06% of the 34,886 placed cells against the 3% allowed. The 26
added cells between the two counts are probably antenna diodes of the
rerouted nets; that was not checked.

The sign-off run of the ECO revision (`make eco-signoff`, signoff/bvt_eco.toml
with the base of run 09) ended in SIGNOFF FAIL, with 26 checks passed:

::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst wire16293/A 0.8266 ns (at most 0.8), _19403_/Y 0.8215 ns (at most 0.8)
  fail slew/func/typ_1p20V_25C (clocks): 181.58 ps (at most 150), u_drain.eg_wr_beat[39]$_DFF_P_/CLK; 2 of 4398 pins over
  fail rule/NW.b1: 10 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
  fail die_area_um2: 3.6504e+06 (at most 3.6162e+06)
  error run: runs/signoff.csv has no row for bvt_eco: run once with --record, and commit it

Slack passed in both modes at every corner (setup +0.336 ns, hold
+0.021 ns), and so did frozen (ports, pins, pin order, outline, clock tree
and logic unchanged), equivalence, RTL match, crossings, routing,
antennas, LVS, IR drop and the ECO extent goal (1.06%). Of the misses, only
rd_addr[22] belongs to the ECO. Its driver is a nand2_2, the largest of its
kind, and the buffer added in the second round still leaves 27 ps at the
slow corner. A buffer beside the driver was tried in the third round and
stopped the tool (a crash in insert_buffer's naming), so it is left open.
The clock-pin slew, the NW.b1 markers and the die area are the base's, which
the ECO must keep. The record row is written by a run with --record, which
was not made.

The macro check (`make check-macros`) passed on all 14 macros and failed,
as it must, on a copy with one background bank moved by 0.48 um
(`make check-macros-bad`). The views of both revisions were written
(`make views`), and their pin orders (285 pins) and abstracts (287 pins,
2340 by 1560 um) are alike. The comparison failed, as it must, on a copy
with me_valid moved by 0.84 um (`make views-compare-bad`).
