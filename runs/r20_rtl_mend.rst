.. ----------------------------------------------------------------------------
.. r20_rtl_mend.rst
.. Run 20: the layout of the mended RTL
.. ----------------------------------------------------------------------------

======================================
Run 20: the layout of the mended RTL
======================================

Commit aa574ee changed the RTL in two places: me_ready now also waits for
the core to see the fabric reset released (bvt.sv), and outside a stream
the prefetch discards every beat ahead of the header of the last field
opened (bvt_prefetch.sv). Both revisions had to be laid out again. Run 20
is `make signoff SIGNOFF_RECORD=--record` in a clean checkout with an
empty build folder, restarted at the stage that each fix below changed.
Every start placed the design alike (3_place.odb c6201df4, 53.7% placed
utilization). The run did not get past global routing.

The tree step stopped
=====================

At aa574ee the tree step stopped in its repair:

::

  repair_design -verbose -cap_margin 20 -slew_margin 30 -match_cell_footprint
      24000 |     +0.0% |       7 |       4 |             8 |      9270
  Signal 11 received
   2# odb::dbITerm::getInst() const
   3# sta::Network::isTopLevelPort(sta::Pin const*) const
   4# sta::dbNetwork::findFlatDbNet(sta::Pin const*) const
   5# rsz::RepairDesign::repairDriver(...)

It stopped at the same place when rerun in a scratch folder. Scratch runs
of the step located the cause:

========================================================= =====================================
Tree step variant                                          Repair
========================================================= =====================================
as at aa574ee                                              signal 11 in repair_design
database saved before repair_design, loaded in a new       clean (14 slew violations, 7 resized,
session                                                    4 buffers)
sta::network_changed after the hooks                       ORD-2018, a pin that is not an ITerm
hooks that leave their emptied leaf buffers in place       clean
========================================================= =====================================

The hooks move the SRAM capture flip-flops and the interpolator's port
registers onto leaf buffers of their own and destroyed the leaves that
they emptied through the database; the timer of the session kept a pin of
a destroyed buffer, and the RTL change only moved what lies where in
memory. Commit a389a31 collects the emptied leaves and destroys them, in
name order as before, at the end of the tree step, after the repair. With
it the tree step of run 20 finished (50 setup endpoints repaired, 1,505
hold buffers, worst slack +0.46 ns setup and +0.05 ns hold on placement
parasitics). An earlier fix, the repair moved to the session before global
routing (b477cdf, b1b00e5), was taken back by a389a31.

Global routing overflows
========================

From the tree step's database global routing ends with overflow:

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal3          349152        104563           29.95%             1 /  0 /  2
  Metal4          455212         60254           13.24%             0 /  1 /  1
  Metal5          625441         73163           11.70%             1 /  0 / 15
  Total          1615590        295042           18.26%             2 /  1 / 18
  [ERROR GRT-0116] Global routing finished with congestion.

Every overflow lies in a gcell column at either end of the pin channel of
scatter bank 1 (x 309.6 to 338.4 um and 1008.0 to 1015.2 um, y 540 to
634 um), at one track over a capacity of about 20. The columns at x 333.7
and 1014.1 um lie under TopMetal1 VSS stripes, whose via stacks down to
the rails take most of the horizontal tracks there, and the left column
holds the macro's edge. The channel carries the pin nets of both macros
of the bank, which leave it only at its ends. The router released the
non-default rule of three of the drain's clock nets (GRT-0273) without a
change.

Each attempt below was judged on global routing alone:

================================================ ===================================
Attempt                                           Global routing
================================================ ===================================
repair in the session before global routing       18 overflows, with and without
(b477cdf), with and without MATCH_CELL_FOOTPRINT   the setting (1,514 hold buffers
(b1b00e5)                                          either way)
Metal5 adjustment 0.05 for 0.15 (ea69ed3)          18, same capacity in those gcells
Metal3 adjustment 0.2 in the channel               same capacity and overflow after 30
                                                   extra iterations (stopped then)
Metal4 and Metal5 adjustments 0                    overflow after 30 extra iterations
                                                   (stopped then)
clock rules on the tree's roots only               16 (Metal3 6, Metal5 10)
(-apply_ndr root_only)
repair back in the tree step (a389a31)             18
placed database of 426c3b3 (run 19's RTL),         overflow after the first pass, none
rebuilt in a scratch folder                        after the extra iterations
================================================ ===================================

So the overflow comes with the new placement, and the gcells in question
are short of capacity because of blockages, not of the layer
adjustments. Commits 9498ac5, 9366970 and 147857f then let global
routing end with overflow (-allow_congestion, also on the stage's
incremental passes) and leave out the stock repair after it. Global
routing then passed, but the antenna repair of the stage rerouted its
161 diodes and 78 jumpers incrementally and stopped after 32 minutes:

::

  [INFO GRT-0015] Inserted 161 diodes.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stock repair after global routing (160 slew and 27 fanout violations
on global routing parasitics) had stopped the same way in the start
before.

Detailed routing
================

Commit ad72336 also leaves out the stage's antenna repair (the run made
its global and detailed routing at 147857f with MAX_REPAIR_ANTENNAS_ITER_GRT
set empty on the command line, which ad72336 then wrote into the
settings, so every stage of run 20 comes from the content of a6885db); the run's
global routing then ended with its 18 overflows as a warning (GRT-0115),
and detailed routing cleared them: 0 violations after the guide
iterations, and 0 at the end of the stage, after the stage's antenna
repair (303 diodes, then 24, 4, 1 and 1) and the project's repair after
routing (flow/post_route.tcl: 1,406 nets touched and routed again, 75 and
18 more diodes). The stage took 42.6 minutes at eight threads. Wire per
layer: Metal2 486,756 um, Metal3 800,932 um, Metal4 389,408 um, Metal5
454,842 um. Stage databases (first eight hex digits of the MD5): 4_cts
f4b6e88b, 5_1_grt 1e3c6c04, 5_2_route 84e5d84b, 6_final ac330caf.

Closure and the base's sign-off
===============================

The two closure rounds on sign-off's extraction:

::

  closed_1: before: 85 pins over transition, 0 over capacitance, 7 setup and 1 hold endpoints missing
            repaired: 0 pins over transition, 0 over capacitance, 138 setup and 0 hold endpoints missing
            135 cells added, 59 resized, 34 moved of 35197 placed (0.48%); 335 nets routed again
  closed:   before: 0 pins over transition, 0 over capacitance, 0 setup and 1 hold endpoints missing
            repaired: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
            30 cells added, 1 resized of 35345 placed (0.08%); 41 nets routed again

(the first round estimates the nets it changes at three times the kit's
RC, so its setup misses are those of that estimate). Antenna repair put no
diode on a reset net in either round (FLW-0994). Closed base: 6_final.odb
6dc3db81.

The base's sign-off inside `make signoff`, with the record:

::

  FAIL  electrical   17 of 19 items passed
        fail slew/func/slow_1p08V_125C: 16 pins over; worst ANTENNA_434/A 1.349 ns (at most 1.2), ANTENNA_433/A 1.349 ns (at most 1.2)
        fail slew/shift/slow_1p08V_125C: 16 pins over; worst ANTENNA_434/A 1.349 ns (at most 1.2), ANTENNA_433/A 1.349 ns (at most 1.2)
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL bvt (not signed off): 29 passed; failed: electrical

The 16 pins lie on two nets, each driven by a sg13g2_buf_1 and loaded
with antenna diodes: a branch of u_project.req_addr[28] and a branch of
the core reset into scatter banks 2 and 3; the two worst diodes sit on
net16035, driven by fanout16036 (five loads). The closure's last round saw no pin over the limit on the
extraction of the database before it, and it does not time its own result
again, so the pins over the limit appeared after it. Every other check
passed: setup +0.032 ns (slow corner, me_valid to the ingress buffer),
hold +0.116 / +0.076 / +0.036 ns at the slow, typical and fast corners,
clock pin slew 56.9 ps, port skew 0.454 ns on clk_core and 0.041 ns on
clk_fab, static IR drop 0.097% (VDD) and 0.152% (VSS), 80.4 mW on the
workload, cell area 635,555 um2 (57.29%), routed wire 2.145 m, 5,184 of
25,594 endpoints under a timing exception, DRC with the main rules and LVS
clean, coverage 99.8% of lines and 99.2% of branches, and mutants 29 of 30
and 18 of 20. The miss stands in signoff/pending.

The ECO revision
================

The ECO's three rounds on the closed base:

::

  round   added  resized  moved  changed  largest move, new cells over 20 um
  eco_1   119    253      115    0.66%    168.3 um (wire16116), 26
  eco_2   280    120      61     0.96%    247.2 um (wire16286), 132
  eco     193    11       7      0.56%    pass 1 93.6 um, 31; pass 2 66.8 um (a guard diode), 0

In the last round the 31 far-moved cells were timed and repaired again at
their legal places (FLW-0996), after which no pin was over the limits and
no endpoint missed. Antenna repair put no diode on a reset net in any
round (FLW-0994).

The ECO revision's sign-off inside `make signoff`, with the record:

::

  PASS  electrical   19 of 19 items passed
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS bvt_eco: 31 passed; not applicable: rebuilt, levels, record

Setup +0.076 ns, hold +0.091 / +0.078 / +0.022 ns (slow, typical, fast,
at 60 ps), worst transition 0.781 ns against 0.8 ns, clock pin slew
56.5 ps, port skew 0.410 ns, IR drop 0.097% and 0.148%, 81.0 mW, 1.97%
of the cells changed by sign-off's count, ports, pins, pin order,
outline, clock tree and logic unchanged.

Own checks and views
====================

Every own check of `make signoff` passed: the four-state reset check
(1,153 and 1,139 cycles), the scan shift test on both revisions (nine
chains of 570 to 571 and 227 flip-flops, 4,788 in all), the floorplan
check on the placed database (53.7% within 50.3 to 55.0%), the macro
driver check, utilization of the closed base (57.29%, hold buffers 4.94%
with 1,925 cells), the clock check on both revisions (port-register
spread 0.121, 0.044 and 0.064 ns on the base, 0.131, 0.045 and 0.063 ns
on the ECO revision, for the estimator, interpolator and fabric) and the
frozen-macro check. `make signoff` ended with the base's sign-off as its
only failed step.

Not run
=======

The kit's extra DRC rules, the diode-only antenna deck, `--release` and a
rebuild on a second machine were not run on run 20.
