.. ----------------------------------------------------------------------------
.. e09_release_eco.rst
.. ECO revision of run 17
.. ----------------------------------------------------------------------------

==================================
ECO 09: the ECO revision of run 17
==================================

`make signoff` of run 17 (files of commit cf38196, run record r17) built
the ECO revision from run 17's closed base in the three rounds of
eco/eco.tcl, the third with the guards of ECO record e08: flip-flops kept
at their size, a buffer at the driver of any net still over the limit,
resized cells taken far by legalization put back, and 0.05 ns of setup kept
through the hold repair. The rounds logged:

::

  eco_1  [INFO FLW-0971] before: 406 pins over transition, 0 over capacitance, 0 setup and 2 hold endpoints missing
  eco_1  [INFO FLW-0971] repaired: 40 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  eco_1  [INFO FLW-0972] 91 cells added, 243 resized, 126 moved, 0 removed of 34897 placed, 0.62% added or moved
  eco_2  [INFO FLW-0971] before: 53 pins over transition, 0 over capacitance, 1 setup and 6 hold endpoints missing
  eco_2  [INFO FLW-0971] repaired: 16 pins over transition, 0 over capacitance, 0 setup and 3 hold endpoints missing
  eco_2  [INFO FLW-0972] 201 cells added, 88 resized, 48 moved, 0 removed of 35015 placed, 0.71% added or moved
  eco    [INFO FLW-0971] before: 0 pins over transition, 0 over capacitance, 0 setup and 5 hold endpoints missing
  eco    [INFO FLW-0971] repaired: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  eco    [INFO FLW-0972] 184 cells added, 3 resized, 2 moved, 0 removed of 35226 placed, 0.53% added or moved

The second round's own figures are on three times the kit's wire RC, so
its 16 pins and 3 hold endpoints are that estimate's. The third round found
no net over the limit on sign-off's extraction of the second, so it placed
no driver buffer, and no resized cell was taken more than 20 um. 29 new
cells were taken more than 20 um by legalization (27 hold buffers and 2
repair buffers, median 35.7 um, largest 99.1 um), reported by FLW-0981 and
left there. The first round's antenna repair and the others' ran with the
kept nets released (commit cf38196).

Sign-off of the revision inside `make signoff` gave SIGNOFF OPEN: 31
checks passed, with only the record open, since runs/signoff.csv held no
row of the revision yet. `signoff run signoff/bvt_eco.toml --record` on the
same databases then passed 31 checks and wrote the revision's figures, and
`--release` on them gave the verdict in the README and run record r17.

The table compares the base of run 17 at the ECO limits (the rounds' first
line) with the ECO revision at the ECO limits (sign-off), and with run
16's revision.

=============================== ==================== ==================== ====================
Item                            Run 17 base at ECO   Run 16's ECO         Run 17's ECO
                                limits (round log)   (sign-off)           (sign-off)
=============================== ==================== ==================== ====================
Setup WNS, slow                 0 endpoints missing  -0.027 ns            +0.061 ns
Hold WNS at 60 ps, slow / typ / 2 endpoints missing  +0.172 / +0.102 /    +0.161 / +0.095 /
fast                                                 +0.053 ns            +0.049 ns
Pins over 0.8 ns (SRAM inputs   406                  26, worst 1.637 ns   0, worst 0.773 ns
0.595 ns), slow                                                           (wire16396/A)
Pins over capacitance           0                    1, 209.7 fF          0
Clock pin slew, typical         57.2 ps (base)       168.8 ps             52.6 ps
Macro clock to captures (own)   17 to 63 ps (base)   16 to 103 ps         15 to 63 ps
Cells added / moved / resized   not applicable       515 / 169 / 330      476 / 176 / 333
Changed cells, goal 3%          not applicable       1.93%                1.84%
Power, workload                 80.5 mW              80.8 mW              80.8 mW
Static IR drop, VDD / VSS       0.180% / 0.151%      0.178% / n.r.        0.181% / 0.139%
Verdict in `make signoff`       not applicable       SIGNOFF FAIL         SIGNOFF OPEN (record)
=============================== ==================== ==================== ====================

The worst setup path of the revision is the per-bank request copy into
background bank 1's A_MEN pin, as in the base, met by 0.061 ns. The frozen
checks found no change to ports, pins, pin order, outline, clock tree or
logic, the project's check found all 14 macros in the base's places and
orientations, and the scan shift test passed on the revision with the
base's chain lengths. The own clock check passed on the revision with port
registers spread by 58 ps (interpolator), 85 ps (estimator) and 75 ps
(fabric). The revision's placed cells numbered 35,397 at sign-off,
utilization 57.56%.
