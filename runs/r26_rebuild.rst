.. ----------------------------------------------------------------------------
.. r26_rebuild.rst
.. Run 26: make signoff of 35ae9ee from an empty folder
.. ----------------------------------------------------------------------------

================================================================================
Run 26: make signoff of 35ae9ee from an empty folder
================================================================================

The bench of 35ae9ee ends test=reset_core with two core resets during which
fab_wr_ready stays low on a beat of an open frame (verification notes,
section 1.3). Run 25's sign-off ran the bench before it, on the RTL and on
the netlists. Run 26 is ``make signoff`` of 35ae9ee in a clean checkout
with an empty build folder, without ``SIGNOFF_RECORD``, so sign-off's record
check held both revisions to the figures of runs/signoff.csv, which are run
25's. The RTL, constraints, flow and ECO scripts of 35ae9ee have the same
content as those of 80091e5, the commit of run 25.

The run took 190 minutes and ended as follows.

::

  SIGNOFF PASS bvt: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS bvt_eco: 32 passed; not applicable: rebuilt, levels
  make signoff: every step passed

The record check passed on 18 of 18 figures of the base and 19 of 19 of the
ECO revision. Gatesim passed all 24 items on each revision, test=reset_core
on the synthesized and final netlists included, from three random starts and
from all ones, and its logs show both stalled episodes.

The databases repeat run 25's byte for byte, as listed below (MD5, first
eight digits).

=========================== ========= =========
Database                    Run 25    Run 26
=========================== ========= =========
first closure round         855286b9  855286b9
closed base                 5dd7589f  5dd7589f
ECO revision                61fe93f9  61fe93f9
closed base GDS             n.r.      840d3311
ECO revision GDS            n.r.      e1aea5bd
=========================== ========= =========

The sign-off figures are therefore run 25's, as the next table shows.

=============================== =============================== ===============================
Figure                          Base                            ECO revision
=============================== =============================== ===============================
setup slack, slow corner        +0.542 ns                       +0.563 ns
hold slack, slow / typ / fast   +0.057 / +0.064 / +0.019 ns     +0.119 / +0.108 / +0.030 ns
utilization                     57.41%                          57.82%
power, workload, typical        80.8 mW                         81.1 mW
port-register spread, own check 0.062 / 0.071 / 0.058 ns        0.069 / 0.080 / 0.067 ns
=============================== =============================== ===============================

Not run in run 26: the ``--release`` runs, the kit's extra DRC rules, the
diode-only antenna deck, ``make views-summary`` and the layout picture.
Their results in run 25 were made on the same databases, but run 25 kept no
GDS checksum, so the GDS files were not compared. The rebuild was made
once, on one machine.
