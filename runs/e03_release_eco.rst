.. ----------------------------------------------------------------------------
.. e03_release_eco.rst
.. ECO revision of run 13 and its sign-off
.. ----------------------------------------------------------------------------

================================================
ECO 03: the ECO revision of the release run
================================================

`make signoff` of run 13 (commit 5c5817a) built the ECO revision from the
closed base in the three rounds of eco/eco.tcl, each on sign-off's
extraction of the database before it, with the ECO constraints (60 ps hold
uncertainty, 0.8 ns maximum transition):

::

  eco_1  [INFO FLW-0971] before: 314 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  eco_1  [INFO FLW-0972] 69 cells added, 233 resized, 113 moved, 0 removed of 34779 placed, 0.52% added or moved
  eco_2  [INFO FLW-0971] before: 31 pins over transition, 0 over capacitance, 0 setup and 2 hold endpoints missing
  eco_2  [INFO FLW-0972] 221 cells added, 81 resized, 43 moved, 0 removed of 34874 placed, 0.76% added or moved
  eco    [INFO FLW-0971] before: 13 pins over transition, 0 over capacitance, 0 setup and 2 hold endpoints missing
  eco    [INFO FLW-0972] 10 cells added, 9 resized, 7 moved, 0 removed of 35113 placed, 0.05% added or moved

Sign-off of the base and of the ECO revision is listed below. The base
column is timed at the base limits, the ECO column at the ECO limits.

=============================== ==================== ====================
Item                            Base (closed)        ECO revision
=============================== ==================== ====================
Setup WNS, slow, both modes     +0.656 ns            +0.598 ns
Hold WNS, slow                  +0.072 ns (40 ps)    +0.111 ns (60 ps)
Hold WNS, fast                  +0.021 ns (40 ps)    +0.019 ns (60 ps)
Pins over transition, slow      0 (1.2 ns)           8 (0.8 ns), worst 0.9915 ns
Pins over capacitance           0                    0
Cells added, moved, resized     none                 300, 163, 322
Changed cells, goal 3%          none                 1.32%
Frozen ports, pins, outline,    none                 0 changes
clock tree, logic
DRC, LVS, antennas              clean                clean
Power, workload                 80.1 mW              80.4 mW
Verdict                         SIGNOFF PASS         SIGNOFF FAIL
=============================== ==================== ====================

The ECO sign-off failed two checks. The 8 pins over transition lie on
enable nets of clock gates, worst the enable of the lookup's stage-2 gate
(u_lookup.stage_valid[1], 0.9915 ns at the gate's GATE pin, with the scan
data input that shares the net). eco/eco.tcl keeps every input net of a
clock-tree cell as it is during the repair, which the closure stage needed
on the gates' scan-enable nets (RSZ-3006), so the repair never buffers
these enables. The fix is to keep only the scan-enable nets, and it has not
been run. The record check failed because no ECO record exists yet; it is
written from the first passing ECO sign-off run.

The macro freeze check (scripts/check_macros_frozen.tcl) passed on this
revision against the closed base.
