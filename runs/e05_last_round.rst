.. ----------------------------------------------------------------------------
.. e05_last_round.rst
.. ECO third round at three times the wire RC, and run 15's ECO
.. ----------------------------------------------------------------------------

=====================================================
ECO 05: third round at three times the kit's wire RC
=====================================================

No round follows the ECO's third, so whatever its transition repairs
change is never seen on an extraction before sign-off. In run 14 the
repair after hold repair split net16399 with two sg13g2_buf_1 on the
kit's wire RC, and sign-off found 1.352 ns at the net's far end, which the
router had taken around a macro (ECO record e04). The second round already
estimates the nets it changes at three times the kit's RC for that reason
(ECO record e02).

From this record on, the ECO's third round estimates the nets that its
two transition repairs change at three times the kit's RC, and goes back
to the kit's RC for setup and hold repair in between. The closure stage of
the base, which runs the same script, keeps its own estimate, so the base
is unchanged.

The changed round was run once by hand, not by `make signoff`: eco/eco.tcl
of this commit on the second round of run 14's ECO (its database and
sign-off's extraction of it), written as the flow variant eco_try, then
the stock flow's report and GDS steps and sign-off. The round logged:

::

  [INFO FLW-0971] before: 0 pins over transition, 0 over capacitance, 0 setup and 8 hold endpoints missing
  [INFO FLW-0971] repaired: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  [INFO FLW-0972] 31 cells added, 5 resized, 2 moved, 0 removed of 35145 placed, 0.09% added or moved
  [INFO FLW-0974] 56 nets routed again

Its sign-off against run 14's third round is listed below, at the ECO
limits.

=============================== ==================== ====================
Item                            Run 14, eco          Run 14, eco_try
=============================== ==================== ====================
Cells added in the round        12                   31
Setup WNS, slow                 +0.599 ns            +0.599 ns
Hold WNS at 60 ps, worst        +0.019 ns            +0.018 ns
Pins over 0.8 ns, slow          5, worst 1.352 ns    0
Electrical checks               17 of 19 pass        19 of 19 pass
=============================== ==================== ====================

A whole sign-off run of eco_try then passed 31 checks, the frozen ports,
pins, pin order, outline, clock tree and logic, DRC, LVS and the gate-level
runs included, and failed only the record check, since runs/signoff.csv
holds no ECO record. Over the three rounds the revision changed 1.42% of
the placed cells (335 added, 166 moved, 332 resized) and drew 80.4 mW. No
`--record` or `--release` run was made on it, because it was not built by
`make signoff`: the ECO revision is signed off only from such a build.

The ECO revision of run 15, built by the script of commit dc2e7bc on
run 15's base, had finished its third round when this record was
written (9 cells added, no pin over transition and no endpoint missing on
the round's own estimate) but not its sign-off, so it is not judged here.
