.. ----------------------------------------------------------------------------
.. r13_release.rst
.. Release run: base, closure stage and sign-off
.. ----------------------------------------------------------------------------

=============================================
Run 13: release run, closure stage and base
=============================================

Run 13 is `make signoff` from a clean checkout of commit 5c5817a. The flow
of run 12 ran to its final database, and the closure stage then repaired
what routing left, on sign-off's extraction of each database, in two
rounds of the ECO script with the base constraints (flow variants closed_1
and closed). The first round estimated the nets it changed at three times
the kit's wire RC, the second went back to the kit's RC:

::

  closed_1  [INFO FLW-0971] before: 22 pins over transition, 0 over capacitance, 2 setup and 1 hold endpoints missing
  closed_1  [INFO FLW-0972] 42 cells added, 17 resized, 5 moved, 0 removed of 34725 placed, 0.14% added or moved
  closed    [INFO FLW-0971] before: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  closed    [INFO FLW-0972] 0 cells added, 1 resized, 0 moved, 0 removed of 34779 placed, 0.00% added or moved

The first round's own figures after its repair (35 setup endpoints
missing, worst -3.96 ns) were those of the pessimistic estimate on the
nets it changed. The extraction of its routed result, which the second
round read, had none.

Sign-off of the base, before and after the closure stage, is listed below.
Run 12 is the same flow without the closure stage.

=========================== ==================== ====================
Item                        Run 12               Run 13 (closed)
=========================== ==================== ====================
Setup WNS, slow             +0.683 ns            +0.656 ns
Hold WNS, fast              -0.023 ns            +0.021 ns
Pins over transition        22 slow, 6 typ, 3    0; worst SRAM input
                            fast                 0.466 ns (0.595)
Clock pin slew, typical     within 150 ps        52.8 ps
Port skew from the mean     within 0.5 ns        0.385 ns clk_core
DRC, LVS, antennas          clean                clean
Static IR drop              within 3%            0.195% VDD, 0.158% VSS
Power, workload             80.1 mW              80.1 mW
Cell area, utilization      631,240 um2          632,235 um2, 57.2%
Verdict                     SIGNOFF FAIL         SIGNOFF PASS
=========================== ==================== ====================

The whole sign-off run in `make signoff` failed only the record check,
because runs/signoff.csv still held run 09. A run with `--record` then
gave SIGNOFF PASS with 30 checks passed and wrote the record, and a
`--release` run on the same database gave SIGNOFF PASS with 31 checks
passed, the record included. The kit's extra DRC rules are left out of a
release of this size; `make drc-extra-rules` ran them once on this GDS
(README).

The project's clock check fails on one interface. The interpolator's 121
port registers spread over 325 ps against 148 ps, because the per-bank
request copies stand beside their banks along the east strip. Estimator
(75 ps) and fabric (76 ps) ports and every macro read clock (18 to 59 ps)
pass. The utilization check passes with 57.19% and a hold-buffer share of
5.09%.
