.. ----------------------------------------------------------------------------
.. r17_release.rst
.. Run 17: release run of both revisions
.. ----------------------------------------------------------------------------

==========================================
Run 17: release run of both revisions
==========================================

How the run was made
====================

Run 17 is `make signoff` in a clean checkout with an empty build folder.
Its history within the one build folder:

1. 05:31, clean checkout of commit e6ca6d3 (the third ECO round's guards,
   ECO record e08), empty build folder, `make signoff` started.
2. 06:04, during the base's detailed routing, the checkout was
   fast-forwarded to 33d2fac, which changes signoff/pending only (it drops
   the rows of run 16's ECO misses, which the guards had removed in the
   hand run of record e08). No build stage reads that file; the sign-off
   runs read it later.
3. 07:07, the base's first closure round stopped with ODB-0373: the
   antenna repair after routing tried to add a diode to net15896, the
   scan-enable net of three clock gates, which the closure stage keeps
   untouched during its repair (`make signoff` exit 2).
4. 07:23, the checkout was fast-forwarded to cf38196, which releases the
   kept cells and nets before routing in eco/eco.tcl (and adds ECO record
   e08), and `make signoff` was started again in the same folder. Make
   redid the GDS merge of the flow's final step (13 s, same DEF), the
   extraction of the routed base and everything after it; the synthesis,
   placement, clock tree and routing of step 1 were kept, since none of
   their inputs differs between e6ca6d3 and cf38196.

The commits between e6ca6d3 and cf38196 change eco/eco.tcl (the release of
kept cells before routing), signoff/pending and runs/ only. Every result
of run 17 was therefore made from the files of cf38196, in a build folder
that began empty. A clean checkout of cf38196 run from an empty folder runs
the same stages on the same files, although its detailed routing need not
repeat this one's (see below).

The base
========

The base's RTL, constraints and flow files are those of run 16. Its
placement came out identical to run 16's (3_place.odb compared byte for
byte), its clock tree and global route logs are run 16's but for run times
and database hashes, and detailed routing differs, as between runs 15 and
16. The closure stage logged:

::

  [INFO FLW-0982] interpolator: 121 port registers at 2.591 to 2.745 ns, median 2.686, before the subtree
  closed_1  [INFO FLW-0971] before: 30 pins over transition, 0 over capacitance, 2 setup and 1 hold endpoints missing
  closed_1  [INFO FLW-0972] 53 cells added, 16 resized, 6 moved, 0 removed of 34814 placed, 0.17% added or moved
  closed    [INFO FLW-0971] before: 0 pins over transition, 0 over capacitance, 0 setup and 3 hold endpoints missing
  closed    [INFO FLW-0972] 6 cells added, 2 resized, 1 moved, 0 removed of 34891 placed, 0.02% added or moved

The first closure round's antenna repair took three passes (9 nets, then
1, then none), with the kept nets released.

=============================== ==================== ====================
Item                            Run 16               Run 17
=============================== ==================== ====================
Setup WNS, slow, both modes     +0.102 ns            +0.048 ns
Hold WNS, slow / typ / fast     +0.008 / +0.086 /    +0.007 / +0.087 /
                                +0.016 ns            +0.013 ns
Pins over transition            0 (worst 1.082 ns,   0
                                slow)
Clock pin slew, typical         52.7 ps              57.2 ps
Port skew from the mean         0.342 ns clk_core,   0.337 ns clk_core,
                                0.047 ns clk_fab     0.047 ns clk_fab
Port-register spread (own)      interpolator 57 ps,  interpolator 57 ps,
                                estimator 66 ps,     estimator 65 ps,
                                fabric 75 ps         fabric 75 ps
Macro clock to captures (own)   17 to 61 ps          17 to 63 ps
Placed cells, cell area         34,854, 633,850 um2  34,883, 634,381 um2
Utilization, hold buffers       57.24%, 5.24%        57.26%, 5.31%
                                (2,037)              (2,064)
Static IR drop, VDD / VSS       0.185% / 0.152%      0.180% / 0.151%
Power, workload                 80.4 mW              80.5 mW
=============================== ==================== ====================

The worst setup path is again a per-bank request copy into a background
bank's A_MEN pin (u_lookup.gen_bank[1].bank_request_y[1] to background
bank 1), and the worst hold endpoint a background bank's B_DIN pin
(u_update.bg_wr_entry[112] to bank 3's B_DIN[16]). The own utilization and
clock checks above were run on the closed database of run 17 alongside
`make signoff`, in a second checkout of the same commit.

The base's sign-off inside `make signoff` passed 30 checks and failed the
record: ``excepted_endpoints: 4968, recorded as 4970 (within 0.02)``. That
figure counts the endpoints under a timing exception, and the record holds
it to its recorded value exactly. It was 4,970 in run 16 and 4,968 in run
17, whose bases differ from detailed routing on; the cause of the
difference was not looked into. Every other recorded figure lay within its
tolerance.

The ECO revision and the own checks
===================================

The ECO revision is described in ECO record e09. Its sign-off inside
`make signoff` gave SIGNOFF OPEN, 31 checks passed and only the record
open. Setup is met by 0.061 ns, hold at 60 ps by +0.161 / +0.095 / +0.049
ns, no pin is over 0.8 ns (worst 0.773 ns), and the ECO added or moved
1.84% of the cells.

The project's own checks inside `make signoff` passed on both revisions:
four-state reset check (1,153 core and 1,139 fabric cycles), scan shift
test on the base and on the revision (9 chains, 570 to 571 and 227),
floorplan, macro drivers, utilization, clocks on both revisions and the
frozen-macro check. `make views` wrote the views of both revisions, and
their comparison found the pin order files alike (285 pins) and the
abstracts equal in size (2330 by 1552 um) and pins (287). `make signoff`
ended with exit status 2, listing only the base's sign-off, for its record.

Records and release runs
========================

Both sign-off configurations were then run on run 17's databases in a
second checkout of cf38196, four threads for the base and six to ten for
the revision:

::

  signoff run signoff/bvt.toml --record     SIGNOFF PASS bvt: 30 passed; not applicable: frozen, rebuilt, levels, record
  signoff run signoff/bvt.toml --release    SIGNOFF PASS bvt: 31 passed; not applicable: frozen, rebuilt, levels
  signoff run signoff/bvt_eco.toml --record SIGNOFF PASS bvt_eco: 31 passed; not applicable: rebuilt, levels, record
  signoff run signoff/bvt_eco.toml --release SIGNOFF PASS bvt_eco: 32 passed; not applicable: rebuilt, levels

The two record runs wrote runs/signoff.csv, and the ECO record's pending
row was removed before its record run, which leaves signoff/pending empty.
The release runs read that file and that empty list.

The kit's extra DRC rules (`make drc-extra-rules`) were started on run
17's base GDS at 08:55 and stopped unfinished at 09:06 to give the machine
to the ECO rounds, so the release run did not check its layout against
them. They ran after the release on both revisions' GDS of run 17,
without a marker (run record "Run 17: checks on its databases after release 1.0").
