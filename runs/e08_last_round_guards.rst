.. ----------------------------------------------------------------------------
.. e08_last_round_guards.rst
.. The last ECO round's guards, run by hand on run 16's second round
.. ----------------------------------------------------------------------------

========================================================
ECO 08: guards in the last round, tried on run 16's ECO
========================================================

Run 16's ECO revision failed sign-off on three causes (ECO record e07): a
scan flip-flop that the third round upsized and legalization moved 325 um,
one net (req_addr[29]) that the extraction shows over 0.8 ns and the
repair's placement estimate shows met, and a macro enable path that the
hold repair to 0.06 ns took 0.027 ns under setup. Commit cd89de6 changed
the third round of eco/eco.tcl only, one change for each cause:

* flip-flops keep their size: every ``sg13g2_*df*`` cell is on the
  round's dont-use list, so the transition repair buffers a flip-flop's
  net instead of upsizing the flip-flop;
* a net that is still over the transition or capacitance limit after the
  first transition repair, or after the last hold repair, gets an
  sg13g2_buf_8 next to its driver, and the routed wire then hangs on the
  buffer; the nets are read from ``report_check_types -violators``, whose
  count is compared with the timer's violation counts (FLW-0977 warns on
  a difference);
* a resized cell that legalization takes more than 20 um from its place
  goes back to its old size and place and the rest is legalized again
  (FLW-0980), and a new cell taken more than 20 um is reported (FLW-0981);
* both hold repairs of the round keep 0.05 ns of setup slack
  (``-setup_margin 0.05``).

The base's closure rounds do not take these branches: they run with the
base constraints and are not the ECO's last round.

Hand run on run 16's second round
=================================

The third round of cd89de6 was run by hand (variant t17a, four threads) on
run 16's second-round database and sign-off's extraction of it, then the
stock flow's report and GDS steps, then
``signoff run signoff/bvt_eco.toml --only parasitics,slack,electrical,frozen``
on the result. The other checks of that configuration were not run on it.

::

  [INFO FLW-0971] before: 4 pins over transition, 0 over capacitance, 0 setup and 6 hold endpoints missing
  [INFO FLW-0979] first: req_addr\[29\] buffered at its driver u_project.req_addr\[29\]$_DFFE_PP_/Q
  [INFO FLW-0979] first: eco_driver_net_1 buffered at its driver u_project.req_addr\[29\]$_DFFE_PP_/Q
  [INFO FLW-0971] repaired: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  [INFO FLW-0972] 222 cells added, 5 resized, 2 moved, 0 removed of 35195 placed, 0.64% added or moved
  [INFO FLW-0974] 453 nets routed again

The log shows a fault of cd89de6: the four pins over the limit all sit on
req_addr[29], and after the first buffer had moved the driver's pin to a
new net, the loop found that pin again and buffered the new net too, so
the driver drove two buffers in series. Commit e6ca6d3 reads every net
before it buffers any, so each driver is buffered once; that version was
not run by hand, and run 17 is its first run.

No resized cell moved more than 20 um, so no cell was put back. 29 new
cells moved more than 20 um in legalization (median 35.8 um, largest
103.4 um), almost all of them hold buffers. They are reported, not
corrected: a hold buffer further from its load adds delay, which is its
purpose, but a repair buffer moved that far can miss what it was placed
for. This is listed as a weakness of the script.

Sign-off of the hand-run revision (checks parasitics, slack, electrical,
frozen):

=============================== ==================== ====================
Item                            Run 16's ECO         t17a on run 16's
                                (``make signoff``)   second round
=============================== ==================== ====================
Setup WNS, slow                 -0.027 ns            +0.079 ns
Hold WNS at 60 ps, slow / typ / +0.172 / +0.102 /    +0.172 / +0.102 /
fast                            +0.053 ns            +0.053 ns
Pins over 0.8 ns (SRAM inputs   26, worst 1.637 ns   0; worst against its
0.595 ns), slow                                      limit B_DIN[27] of a
                                                     scatter macro, 0.476
                                                     ns of 0.595
Pins over capacitance           1, 209.7 fF          0
Frozen ports, pins, pin order,  pass                 pass
outline, clock tree, logic
Cells added / moved / resized   515 / 169 / 330      520 / 167 / 327
against the base
Clock pin slew, typical         168.8 ps             not run
=============================== ==================== ====================

Both failing checks of the hand run failed only on the pending rows of
run 16's ECO misses, which had nothing left under them (``nothing fails
under the pending row ...: remove the row``). Commit 33d2fac removed those
rows, leaving only the ECO record's.
