.. ----------------------------------------------------------------------------
.. r14_gates_free.rst
.. Run 14: the base again, and the ECO with free clock gates
.. ----------------------------------------------------------------------------

==================================================
Run 14: the base again, ECO with free clock gates
==================================================

Run 14 is `make signoff` from a clean checkout of commit 4e67ce9, which
changed only the ECO script after run 13: in the ECO revision the clock
gates and their enable nets are left free to the repair (ECO record e04).
The base's flow, closure stage and sign-off configuration were those of
run 13, and the base came out the same. The closure stage logged the same
rounds as run 13:

::

  closed_1  [INFO FLW-0972] 42 cells added, 17 resized, 5 moved, 0 removed of 34725 placed, 0.14% added or moved
  closed    [INFO FLW-0972] 0 cells added, 1 resized, 0 moved, 0 removed of 34779 placed, 0.00% added or moved

The whole sign-off run of the base inside `make signoff` gave SIGNOFF
PASS with 31 checks passed, the record check included, because every
figure equalled the record of run 13 (setup +0.656 ns, hold +0.021 ns at
the fast corner, 34,765 placed cells, 632,235 um2 of cell area, 80.1 mW).

`make signoff` of run 14 took 253 minutes and failed only the project's
clock check on both revisions (interpolator 325 ps on the base, 298 ps on
the ECO revision, against 148 ps). The four-state check, the scan shift
test on both revisions, the floorplan, macro driver, utilization and macro
freeze checks passed, and both revisions' views were written and compared
(285 pins in one order, abstracts of 2330 x 1552 um with 287 pins alike).

The run was the fallback beside run 15, which was started 55 minutes
later from the same commit with the interpolator's port-register subtree
added. Its ECO revision is described in ECO record e04.
