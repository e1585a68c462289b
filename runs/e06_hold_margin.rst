.. ----------------------------------------------------------------------------
.. e06_hold_margin.rst
.. ECO of run 15, and the third round's hold margin
.. ----------------------------------------------------------------------------

==================================================
ECO 06: run 15's ECO and the third round's margin
==================================================

Run 15 (`make signoff` from a clean checkout of commit dc2e7bc) built its
ECO revision with the script of that commit, whose third round repairs at
the kit's wire RC with a hold margin of 0.02 ns. Its rounds logged:

::

  eco_1  [INFO FLW-0971] before: 430 pins over transition, 0 over capacitance, 0 setup and 2 hold endpoints missing
  eco_1  [INFO FLW-0972] 86 cells added, 239 resized, 115 moved, 0 removed of 34881 placed, 0.58% added or moved
  eco_2  [INFO FLW-0971] before: 57 pins over transition, 0 over capacitance, 0 setup and 6 hold endpoints missing
  eco_2  [INFO FLW-0972] 247 cells added, 97 resized, 54 moved, 0 removed of 35002 placed, 0.86% added or moved
  eco    [INFO FLW-0971] before: 0 pins over transition, 0 over capacitance, 0 setup and 4 hold endpoints missing
  eco    [INFO FLW-0971] repaired: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  eco    [INFO FLW-0972] 9 cells added, 8 resized, 4 moved, 0 removed of 35264 placed, 0.04% added or moved

Its whole sign-off run (`make eco-signoff` inside `make signoff`) gave
SIGNOFF FAIL: every pin met 0.8 ns, and the electrical check failed only
because the pending row for run 14's transition misses no longer matched
anything; hold missed at 60 ps on three endpoints, by 0.013 ns at the slow
corner (u_update.bg_wr_entry[112] to background bank 3's B_DIN[16], through
a sg13g2_buf_1 of the transition repair) and by up to 0.017 ns at the fast
corner (ip_req_x[1] to the lookup's bank 3 request register, whose path
gate the third round had upsized). The round's own timing had left both at
0.02 ns or more. Setup was +0.008 ns, and the revision changed 1.46% of
the placed cells.

The third round was then run by hand three times on run 15's second round
(its database and sign-off's extraction of it), each written as a flow
variant, followed by the stock flow's report and GDS steps and sign-off's
parasitics, slack, electrical and frozen checks:

=================== ============================== ======== ============ ===============
Variant             Third round                    Added    Setup WNS    Hold WNS, 60 ps
=================== ============================== ======== ============ ===============
try_head            commit 13e61f5: transition     46       +0.007 ns    -0.070 ns fast,
                    repairs at 3x RC, hold margin                        4 endpoints;
                    0.02 ns                                              -0.013 ns slow
try_fix             as try_head, hold margin       258      +0.004 ns    -0.070 ns fast,
                    0.06 ns and a second hold                            3 endpoints
                    repair after the last
                    transition repair
try_m               kit RC throughout, hold        217      +0.008 ns    +0.052 ns
                    margin 0.06 ns, second hold
                    repair
=================== ============================== ======== ============ ===============

In try_head and try_fix the transition repair at three times the RC
upsized ip_req_y[6]'s input buffer (sg13g2_buf_1 to buf_2) and the NAND
after it, and the path to the lookup's bank 1 request register then
missed hold by 0.070 ns at the fast corner, and by 0.030 ns at the typical
one, although the hold repair had met its margin on the round's own
timing. The nets estimated at three times the RC evidently kept that
estimate through the hold repair. try_m kept every pin within 0.8 ns,
passed the frozen checks and met hold with 0.052 ns to spare. Its changed
cells over the three rounds are about 2.1% (550 added, 173 moved), against
the goal of 3%.

From this record on, eco/eco.tcl is try_m's script: the third round
repairs at the kit's wire RC throughout, to a hold margin of 0.06 ns, and
repairs hold once more after its last transition repair. The first and
second rounds are unchanged. The ECO revision is judged from `make
signoff` of that commit (run 16), not from these hand runs.
