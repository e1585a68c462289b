.. ----------------------------------------------------------------------------
.. r15_port_clocks.rst
.. Run 15: the interpolator's port registers on their own subtree
.. ----------------------------------------------------------------------------

=====================================================
Run 15: interpolator port registers on own subtree
=====================================================

Run 15 is `make signoff` from a clean checkout of commit dc2e7bc. After
run 14 it changes only the clock tree hook. The interpolator's 121 port
registers, the per-bank request copies included, sat on 22 leaves of the
register tree whose arrivals spread over 154 ps after the tree and 325 ps
after routing (run 13), against the 148 ps (2% of the period) of the
specification, section 10.4. The hook now moves them onto 16 leaves of
their own, grouped by position, under four branch buffers and one root,
each buffer at the middle of what it drives, and sizes the branch and
leaf buffers towards the registers' median arrival:

::

  [INFO FLW-0982] interpolator: 121 port registers at 2.591 to 2.745 ns, median 2.686, before the subtree
  [INFO FLW-0986] interpolator: 121 port registers on 16 leaves at 2.692 to 2.736 ns (44 ps), root on clknet_4_14_0_clk_core_regs

A trial on the tree of run 14 had shown the cause of the first spread of
the new subtree (128 ps): one branch net spanned both register groups,
so its far leaves saw a slow input edge. A branch now drives at most four
leaves.

The closure stage then ran its two rounds as in run 13:

::

  closed_1  [INFO FLW-0971] before: 25 pins over transition, 0 over capacitance, 2 setup and 1 hold endpoints missing
  closed_1  [INFO FLW-0972] 50 cells added, 16 resized, 7 moved, 0 removed of 34821 placed, 0.16% added or moved
  closed    [INFO FLW-0971] before: 0 pins over transition, 0 over capacitance, 0 setup and 1 hold endpoints missing
  closed    [INFO FLW-0972] 4 cells added, 0 resized, 0 moved, 0 removed of 34877 placed, 0.01% added or moved

The base's results are listed below, from sign-off with `--record` on
the closed database, and from the project's own checks run on it.

=============================== ==================== ====================
Item                            Run 13 (and 14)      Run 15
=============================== ==================== ====================
Setup WNS, slow, both modes     +0.656 ns            +0.023 ns
Hold WNS, slow / typ / fast     +0.072 / +0.035 /    +0.007 / +0.086 /
                                +0.021 ns            +0.015 ns
Pins over transition            0                    0
Clock pin slew, typical         52.8 ps              51.3 ps
Port skew from the mean         0.385 ns clk_core    0.338 ns clk_core
Port-register spread (own)      interpolator 325 ps  interpolator 65 ps,
                                                     estimator 61 ps,
                                                     fabric 74 ps
Macro clock to captures (own)   18 to 59 ps          up to 62 ps
Placed cells, cell area         34,765, 632,235 um2  34,867, 634,184 um2
Utilization, hold buffers       57.19%, 5.09%        57.25%, 5.31%
Static IR drop, VDD             0.195%               0.180%
Power, workload                 80.1 mW              80.4 mW
Verdict, `--record`             SIGNOFF PASS (30)    SIGNOFF PASS (30)
Verdict, `--release`            SIGNOFF PASS (31)    SIGNOFF PASS (31)
=============================== ==================== ====================

The project's floorplan, macro driver, utilization and clock checks and
the scan shift test (9 chains, 570 to 571 and 227) passed on the closed
base of run 15. The whole sign-off run inside `make signoff` failed only
its record check, which still held run 13's figures. The `--record` run
wrote runs/signoff.csv, and the `--release` run on the same database then
passed 31 checks.

Setup margin fell from +0.656 to +0.023 ns. The worst path now starts at
a per-bank request copy on the new subtree, which is clocked 0.44 ns
after background bank 1's read clock, and runs through three hold delay
cells to the bank's A_MEN pin. It is met at every corner, but it leaves
the ECO revision little setup room on that path.

The ECO revision of run 15 is described in ECO record e05.
