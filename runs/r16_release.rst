.. ----------------------------------------------------------------------------
.. r16_release.rst
.. Run 16: release run of both revisions
.. ----------------------------------------------------------------------------

==========================================
Run 16: release run of both revisions
==========================================

Run 16 is `make signoff` from a clean checkout of commit 747219a. After
run 15 it changes only the ECO script's third round (ECO record e06), so
its base is built by the same RTL, constraints and flow files as run 15's.
The placement, the clock tree and the port-register subtree came out
exactly as in run 15 (identical 3_place.odb and identical tree and
subtree logs), but detailed routing did not repeat run 15's, so the two
bases differ from routing on:

::

  [INFO FLW-0982] interpolator: 121 port registers at 2.591 to 2.745 ns, median 2.686, before the subtree
  closed_1  [INFO FLW-0971] before: 22 pins over transition, 0 over capacitance, 2 setup and 1 hold endpoints missing
  closed_1  [INFO FLW-0972] 51 cells added, 17 resized, 5 moved, 0 removed of 34802 placed, 0.16% added or moved
  closed    [INFO FLW-0971] before: 0 pins over transition, 0 over capacitance, 0 setup and 1 hold endpoints missing
  closed    [INFO FLW-0972] 3 cells added, 0 resized, 0 moved, 0 removed of 34865 placed, 0.01% added or moved

The base's results are listed below, from the sign-off run inside
`make signoff` and from the project's own checks on the closed database.

=============================== ==================== ====================
Item                            Run 15               Run 16
=============================== ==================== ====================
Setup WNS, slow, both modes     +0.023 ns            +0.102 ns
Hold WNS, slow / typ / fast     +0.007 / +0.086 /    +0.008 / +0.086 /
                                +0.015 ns            +0.016 ns
Pins over transition            0                    0 (worst 1.082 ns,
                                                     slow)
Clock pin slew, typical         51.3 ps              52.7 ps
Port skew from the mean         0.338 ns clk_core    0.342 ns clk_core,
                                                     0.047 ns clk_fab
Port-register spread (own)      interpolator 65 ps,  interpolator 57 ps,
                                estimator 61 ps,     estimator 66 ps,
                                fabric 74 ps         fabric 75 ps
Macro clock to captures (own)   up to 62 ps          17 to 61 ps
Placed cells, cell area         34,867, 634,184 um2  34,854, 633,850 um2
Utilization, hold buffers       57.25%, 5.31%        57.24%, 5.24% (2,037)
Static IR drop, VDD / VSS       0.180% / 0.151%      0.185% / 0.152%
Power, workload                 80.4 mW              80.4 mW
Verdict in `make signoff`       SIGNOFF FAIL (record SIGNOFF PASS (31,
                                of run 13)           record included)
=============================== ==================== ====================

The worst setup path is the one of run 15, a per-bank request copy on the
interpolator's subtree into background bank 1's A_MEN pin through three
hold delay cells, now met by 0.102 ns. The base run inside `make signoff`
passed its record check against run 15's record, since every recorded
figure lay within the check's tolerance (slack within 2% of the period). `signoff run signoff/bvt.toml --record` on the same
database then wrote run 16's figures into runs/signoff.csv (SIGNOFF PASS,
30 checks), and `--release` on it gave SIGNOFF PASS with 31 checks. The project's own
checks inside `make signoff` passed on the base: four-state reset check
(1,153 core and 1,139 fabric cycles), scan shift test (9 chains, 570 to
571 and 227), floorplan, macro drivers, utilization and clocks. On the ECO
revision the scan shift test and the frozen-macro check passed and the
clock check failed (ECO record e07). `make views` wrote the views of both
revisions, and their comparison found the pin order files alike (285
pins) and the abstracts equal in size (2330 by 1552 um) and pins (287).
`make signoff` ended with exit status 2, listing the ECO sign-off and the
ECO clock check as failed.

The ECO revision of run 16 failed sign-off at its limits (28 checks passed;
transition, capacitance, clock pin slew and setup failed, the record
open), and is described in ECO record e07. Release 1.0 was therefore not
made.
