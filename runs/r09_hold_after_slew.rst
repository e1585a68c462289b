.. ----------------------------------------------------------------------------
.. r09_hold_after_slew.rst
.. Transition repair around hold repair at the clock tree
.. ----------------------------------------------------------------------------

============================================
Run 09: transition repair around hold repair
============================================

Run 08 left the lookup's column address net to background banks 0 and 2
with five delay cells from the hold repair of the clock tree hook. Run 09
went again from the placement of run 08 with the clock tree hook repairing setup
first, then transitions, then hold, then transitions again, so that a
delay cell that drives the long net is buffered before hold is judged
once more. The repair after routing then saw more setup margin:

::

  run 08  worst slack max 0.08   worst slack min 0.05
  run 09  worst slack max 0.46   worst slack min 0.05

Sign-off timing and electrical checks against run 08:

=========================== ============== ==============
Check                       Run 08         Run 09
=========================== ============== ==============
setup WNS (ns)              -0.817         -0.525
setup endpoints missing     3              2
hold WNS (ns)               +0.039         +0.039
pins over transition        30             12
pins over capacitance       0              1
clock pins over 150 ps      2              2
=========================== ============== ==============

The address net still reaches both macros with a slow edge, because its
last stage is shared by two macros 370 um apart; the transition repair
improved it but did not cure it. Run 09 is the handed-over base. Its
whole sign-off run is in the README and runs/signoff.csv.
