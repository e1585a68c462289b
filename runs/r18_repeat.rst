.. ----------------------------------------------------------------------------
.. r18_repeat.rst
.. Run 18: repeatable rebuilds
.. ----------------------------------------------------------------------------

==============================
Run 18: repeatable rebuilds
==============================

Runs 15, 16 and 17 built the base from the same RTL, constraints and flow
files, and their detailed routing differed each time, so that a rebuild
from a clean checkout could not be held to the recorded figures exactly.
This record finds the cause, shows the fix of commit 5838a40 on each
stage that it touches, and gives two rebuilds of that commit side by side
(runs 18a and 18b). The tests were made on this machine, one after the
other, from 15:30 to 21:00.

The cause
=========

Runs 16 and 17 began from byte-identical placed databases (3_place.odb).
Their databases after the clock tree (4_cts.odb) and after global routing
(5_1_grt.odb) were then written out as DEF and compared, and every route
guide of 5_1_grt.odb was listed with its net, layers, box and flags:

::

  4_cts, DEF without header             0 lines differ
  5_1_grt, DEF without header           0 lines differ
  5_1_grt, route guides, sorted         0 lines differ
  5_1_grt, route guides in net order    96 lines differ (4 nets)
  4_cts and 5_1_grt, cell and net ids   4 cells and 4 nets differ

The two databases held the same cells, places, nets and guides, but four
buffers that the tree step's repair added (wire13988, wire13989, wire13991,
wire13992) and the nets on their outputs had exchanged database ids: for example net13987
was id 31405 in run 16 and 32846 in run 17, and net13988 the other way
round. Detailed routing then differed from its first pass: the track
assignment of run 16 laid 19,821 vertical wires and that of run 17 19,828,
and the first iteration left 9,202 and 9,223 violations.

Two tests separated the steps:

- The tree step (`make do-4_1_cts` from run 17's 3_place.odb) ran four
  times in scratch folders, twice at eight threads (the flow's NUM_CORES)
  and twice at one. The two runs at eight threads gave databases with the
  same DEF and the same cell and net names, but cells in another id
  order (among them the clock buffers of a scatter bank 3 macro and
  buffers like those above). The two runs at one thread gave byte-identical databases (same
  MD5), whose DEF equals that of the runs at eight threads. The step took
  about 14.5 minutes at eight threads and 18.5 at one.
- Detailed routing alone (`detailed_route -droute_end_iter 64` on run 17's
  5_1_grt.odb at eight threads) ran twice side by side: the two routed
  databases were byte-identical, and each took about 20 minutes.

So the routing repeats from a given database, and the database it starts
from depends on the order in which the tree step's threads created cells.

The fix
=======

Commit 5838a40 runs the tree step at one thread (flow/pre_cts.tcl), and
flow/one_thread.tcl, sourced before global routing, before detailed
routing and by the closure and ECO script, runs repair_design,
repair_timing and repair_antennas at one thread and gives the session its
thread count back after each. Global routing, pin access and detailed
routing keep the flow's eight threads (four in the closure and ECO
rounds). Nothing else changes: the cells, constraints and settings are
those of run 17.

Runs 18a and 18b
================

Runs 18a and 18b are `make signoff` in two clean checkouts of 5838a40, each
with an empty build folder of its own, started together at 16:03 and run
side by side (each at the flow's thread counts). Each stage's database was
compared by MD5 as both runs passed it:

::

  stage (database)               18a        18b        run 16
  base 3_place.odb               cd8ded0e   cd8ded0e   cd8ded0e
  base 4_cts.odb                 b523c054   b523c054   b523c054
  base 5_1_grt.odb               2af11dd8   2af11dd8   2af11dd8
  base 5_2_route.odb             ccc05adb   ccc05adb   ccc05adb
  base 6_final.odb               1e0ec24d   1e0ec24d   1e0ec24d
  closed_1 6_final.odb           0d793632   0d793632   0d793632
  closed 6_final.odb             5b73730c   5b73730c   5b73730c
  ECO eco_1 6_final.odb          13e8a729   13e8a729   -
  ECO eco_2 6_final.odb          a622d3a6   a622d3a6   -
  ECO eco 6_final.odb            59208f3d   59208f3d   -

(first eight hex digits of each MD5). The closed base's GDS files of 18a
and 18b hold the same 6,012,152 records, and the ECO revision's GDS files
the same 6,061,071; each pair differs only in the dates of the library
record and of 233 structure records, which the GDS writer stamps with the
time.

Run 18's base is byte-identical to run 16's at every stage, the closed
base included, so run 16's tree step at eight threads happened to create
its cells in the order that one thread gives, and its closure stage came
out as at one thread. The extracted parasitics of the routed base differ
between the two runs only in the date line of each SPEF file.

Sign-off of run 18
==================

The base's sign-off inside run 18a's `make signoff` was stopped by hand at
18:23, a few minutes after it began, and run 18b's with it, to give their
threads to the record run; each `make signoff` lists that sign-off as
failed. In their place:

::

  signoff run signoff/bvt.toml --record -D flow=<18a's flow folder>
      (a checkout of 5838a40, 18:25 to 18:52)
      SIGNOFF PASS bvt: 30 passed; not applicable: frozen, rebuilt, levels, record
  signoff run signoff/bvt.toml, in 18b's checkout, fast-forwarded to e7e35f1
      (run 18b's own build, which holds that record; 18:55 to 19:19)
      SIGNOFF PASS bvt: 31 passed; not applicable: frozen, rebuilt, levels

The record run wrote the base's figures into runs/signoff.csv (commit
e7e35f1); they equal run 16's record in every figure, excepted endpoints
4,970 included. Run 18b's sign-off then passed every check against that
record, its record check included (18 of 18 items). Commit e7e35f1 adds
only runs/signoff.csv to 5838a40, and no build stage reads that file. That is the base's
SIGNOFF PASS from a clean checkout's build, held to the committed record.

Base figures of the record run: setup +0.102 ns (slow corner, a per-bank
request copy into background bank 1's A_MEN), hold +0.008 / +0.086 /
+0.016 ns at the slow, typical and fast corners, no pin over transition
(worst 1.082 ns), clock pin slew 52.7 ps at the typical corner, port skew
0.342 ns on clk_core and 0.047 ns on clk_fab, static IR drop 0.185% on VDD
and 0.152% on VSS, 80.45 mW on the workload.

The ECO revision
================

Both runs made the same three ECO rounds:

::

  eco_1  before: 407 pins over transition, 0 setup and 1 hold endpoints missing
         91 cells added, 244 resized, 121 moved, 0 removed of 34868 placed, 0.61% added or moved
  eco_2  before: 50 pins over transition, 0 setup and 8 hold endpoints missing
         207 cells added, 78 resized, 44 moved, 0 removed of 34975 placed, 0.72% added or moved
  eco    before: 4 pins over transition, 0 setup and 6 hold endpoints missing
         222 cells added, 5 resized, 2 moved, 0 removed of 35195 placed, 0.64% added or moved

Inside run 18a's `make signoff`, a stop meant for the ECO's sign-off
matched the ECO's extraction of its second round (19:51), which runs the
same configuration, so run 18a's ECO build failed there, and with it the
ECO's sign-off, scan shift test, clock check and frozen-macro check inside
that `make signoff`. Its `make views`, later in the same run, rebuilt the
ECO from that extraction on (rounds from 19:59 to 20:31). The same stop
script ended run 18b's `make signoff` whole at 19:53, during the same
extraction; `make eco` in 18b's folder then made its extraction and third
round (20:19 to 20:56). The table above compares those databases.

On run 18a's ECO revision, from a checkout of e7e35f1:

::

  signoff run signoff/bvt_eco.toml --record -D base=<18a's flow> -D eco=<18a's eco>
      (20:31 to 20:57)
      SIGNOFF PASS bvt_eco: 31 passed; not applicable: rebuilt, levels, record
  scripts/run_scan_sim.sh on the ECO database
      SCAN PASS chains 9, lengths 570 570 570 571 570 570 570 570 227
  make check-clocks on the ECO database
      check_clocks: pass (interpolator 57 ps, estimator 75 ps, fabric 75 ps)
  make check-macros
      PASS  14 macros in the base's places and orientations

A first ECO record run, started at 19:51 on the ECO folder before its third
round existed, failed for want of the database (SIGNOFF FAIL, 24 checks
failed); the figures that it wrote into runs/signoff.csv were discarded
unread.

The ECO revision's figures at the ECO limits: setup +0.079 ns (the same
A_MEN path as the base), hold at 60 ps +0.172 / +0.102 / +0.053 ns at the
slow, typical and fast corners, no pin over transition, clock pin slew
59.6 ps, static IR drop 0.178% on VDD and 0.141% on VSS, 80.77 mW on the
workload, and 1.94% of the cells changed (520 added, 167 moved, 327
resized), with ports, pins, pin order, outline, clock tree and logic
unchanged. The record run wrote these into runs/signoff.csv.

What was not run
================

- `signoff run --release` on either revision of run 18. Release 1.0
  stays run 17's layouts (commit d778123).
- The kit's extra DRC rules and the stricter antenna deck on run 18's
  layouts. They ran on run 17's only (record r17_checks).
- The ECO revision's sign-off of run 18b against 18a's record; its
  databases are byte-identical to 18a's, which passed.
- Nothing else of run 18a's `make signoff` was left out: its four-state
  reset check, the base's scan shift test, floorplan, macro drivers,
  utilization and base clock checks passed inside it, and its `make views`
  wrote both revisions' views, whose comparison passed (285 pins alike in
  the pin order files, abstracts of 2330 by 1552 um with 287 pins alike,
  antenna areas on the same 255 pins). It ended with exit status 2,
  listing the two stopped sign-offs, the ECO build and the three ECO
  checks named above.
- A rebuild on another machine, with other thread counts or with another
  OpenROAD build was not tried.

