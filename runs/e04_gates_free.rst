.. ----------------------------------------------------------------------------
.. e04_gates_free.rst
.. ECO revision of run 14, clock gates free to the repair
.. ----------------------------------------------------------------------------

===============================================
ECO 04: clock gates free to the repair (run 14)
===============================================

The ECO of run 13 left 8 pins over the 0.8 ns transition limit, all on
enable nets of clock gates that eco/eco.tcl kept untouched (ECO record
e03). From commit 4e67ce9 on, the ECO revision leaves the 45 clock gates
and their enable and scan-enable nets free to the repair, and keeps the
1,712 other clock tree cells. A repair step that stops on a gate would run
again with the gates kept; none did. The closure stage of the base keeps
the gates as before, and its database in run 14 equalled run 13's.

`make signoff` of run 14 built the three rounds from the closed base:

::

  eco_1  [INFO FLW-0970] 1712 clock tree cells kept as they are, 45 clock gates left free
  eco_1  [INFO FLW-0971] before: 314 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  eco_1  [INFO FLW-0972] 71 cells added, 243 resized, 116 moved, 0 removed of 34779 placed, 0.54% added or moved
  eco_2  [INFO FLW-0971] before: 20 pins over transition, 0 over capacitance, 0 setup and 2 hold endpoints missing
  eco_2  [INFO FLW-0972] 233 cells added, 85 resized, 48 moved, 0 removed of 34883 placed, 0.81% added or moved
  eco    [INFO FLW-0971] before: 0 pins over transition, 0 over capacitance, 0 setup and 8 hold endpoints missing
  eco    [INFO FLW-0972] 12 cells added, 5 resized, 2 moved, 0 removed of 35145 placed, 0.04% added or moved

Sign-off of the ECO revision against run 13's, both at the ECO limits, is
listed below.

=============================== ==================== ====================
Item                            ECO of run 13        ECO of run 14
=============================== ==================== ====================
Setup WNS, slow, both modes     +0.598 ns            +0.599 ns
Hold WNS at 60 ps, slow / typ / +0.111 / +0.053 /    +0.118 / +0.058 /
fast                            +0.019 ns            +0.019 ns
Pins over 0.8 ns, slow          8, worst 0.9915 ns   5, worst 1.352 ns
Pins over 0.8 ns, typ and fast  0                    0 (worst 0.7933 ns typ)
Clock pin slew, typical         54.7 ps              55.2 ps
Changed cells, goal 3%          1.32%                1.37% (316 added,
                                                     166 moved, 332
                                                     resized)
Power, workload                 80.4 mW              80.4 mW
Verdict                         SIGNOFF FAIL         SIGNOFF OPEN
=============================== ==================== ====================

The gate enables now meet the limit. Five pins at the slow corner do not,
all on net16399, whose far end carries the antenna diodes ANTENNA_300 and
ANTENNA_305 (1.352 ns). The third round's transition repair after hold
repair split that net with two sg13g2_buf_1 (fanout16400 and fanout16399,
absent from the second round's database). It estimated the new 340 um net
with the kit's wire RC, the router took it around a macro, and no round
follows to see the extraction. The first round had shown the same effect
on the long nets into the SRAMs (ECO record e02). The verdict is OPEN
rather than FAIL because the transition row of the pending list matches
these pins, and the record check failed as before.

All other checks passed, the frozen ports, pins, pin order, outline, clock
tree and logic included, and the macro freeze check passed.

The next step is to estimate the nets that the third round's transition
repairs change at three times the kit's RC, as the second round does, with
timing repair between them on the kit's RC (ECO record e05).
