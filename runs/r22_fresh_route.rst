.. ----------------------------------------------------------------------------
.. r22_fresh_route.rst
.. Run 22: a net routed afresh, and the ECO revision's setup
.. ----------------------------------------------------------------------------

=========================================================
Run 22: a net routed afresh, and the ECO revision's setup
=========================================================

Run 21's ECO revision failed sign-off on one setup endpoint, 0.497 ns
short at the slow corner, on the path from me_valid into
u_ingress.buffer_head[7] (record r21_routed_check). Run 22 finds why the
net on that path was routed round about and stayed so when routed again,
mends the ECO's last round (eco/eco.tcl), and runs `make signoff
SIGNOFF_RECORD=--record` again in the checkout that made run 21, from the
ECO's last round on.

The detour
==========

Read from run 21's ECO revision (the final database of its last round,
scratch sessions, not part of the flow):

- net10691 runs from eco_driver_buffer_4 (sg13g2_buf_8, pin at 296.7,
  769.1 um), at the left end of the 20 um channel between scatter bank
  1's second macro and scatter bank 2's first, to wire16404 (487.3, 606.9
  um) in the 80 um pin channel below that macro; the pins are 353 um
  apart. Its detailed route is 1,936 um: Metal3 along the upper channel
  to x = 1,183 um, past the macros' right end, Metal4 down, and Metal3 and
  Metal5 back left along the pin channel.
- At x = 320 um, the pin channel's mouth, the routed layout uses 119 of
  the 162 Metal3 tracks between the halos and 106 of the 162 Metal5
  tracks. Global routing counts Metal3 at half its tracks there (the
  flow's adjustment of 0.5), 81, so it sees that mouth overflowed.
- The round's routed check had routed the net again (pass 1, "routed
  again"): its wire destroyed, then an incremental global route and
  detailed routing. In scratch sessions from the final database the same
  steps gave the same guides and the same 1,936 um, at the flow's
  adjustments and at lowered ones (0.3, 0.1, 0.05, 0.05 on Metal2 to
  Metal5), and so did disconnecting and reconnecting its pins in one
  incremental route. OpenROAD's incremental global router, as its
  source reads, plans a dirty net again only if its pins have moved
  (GlobalRouter::updateDirtyNets compares the pin positions); otherwise
  the detailed router follows the old guides. Handed to a new net, the same pins were planned afresh and
  routed at 366 um, at both adjustments.
- With the net at 366 um and nothing else changed, the round's own
  extraction times the path at +0.245 ns (it read -0.32 ns before).

The mend
========

At 6f22f73 and eff0b47 the last ECO round:

- repairs setup to 0.1 ns instead of 0.0 ns (before its hold repair,
  which keeps 0.05 ns);
- in its routed check, also times setup on its own extraction and, on
  each path under 0.1 ns of setup slack, routes afresh every net whose
  global route is over 2.5 times its pins' half perimeter plus 100 um;
- routes a slow net behind a strong buffer afresh instead of along its
  old guides.

"Afresh" first meant handing the pins to a new net (6f22f73). In run
22's first try the round's pass 1 then stopped with a segmentation fault
in the detailed router's pin access (FlexPA, during the legalization of
the pass's new buffers), after the round's own detailed routing; a
scratch session that destroyed the net the same way after a detailed
route did not crash, so the cause is not shown. From eff0b47 the net is
kept: its wire is destroyed and its pins are disconnected, global
routing drops its guides, and a second incremental global route plans it
from its reconnected pins.

The closure's last round takes the same code but finds no slow net behind
a strong buffer, and the setup parts act only in the ECO revision's last
round. Its database was kept from run 21; the closure's last round at
eff0b47, run again on the same inputs in a scratch folder (own checkout
of eff0b47, four threads), wrote the same database as run 21's
(99c9492d). The ECO's first two rounds do not run the routed check and
were kept too. The make steps before the ECO's last round were given
dates after the new script by hand, order kept, so that make resumed at
that round.

The ECO's last round
====================

First try (6f22f73): the round's pass 1 handed net10691 and net12417 to
new nets and stopped with the segmentation fault above; make went on to
the ECO revision's sign-off, which judged run 21's ECO database still in
the folder, and the run was stopped there. Its figures were not kept.
Before it, a `make -n signoff` had run the base's sign-off (make runs a
recipe line that calls make even under -n) and was stopped in its DRC;
the base's sign-off of the second try replaced it.

Second try (eff0b47), inside `make signoff SIGNOFF_RECORD=--record`:

::

  before: 85 pins over transition, 0 over capacitance, 5 setup and 4 hold endpoints missing
  repaired: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  legalized_2: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  230 cells added, 25 resized, 17 moved, 0 removed of 35904 placed, 0.69% added or moved
  routed layout, pass 1: 41 pins over 0.704 ns or a capacitance limit
  routed layout, pass 1: 1 setup endpoints missing, 1 nets on paths under 0.1 ns routed round about
  routed_1: 9 nets buffered at their drivers
  routed_1: net12417, driven by sg13g2_buf_8 place12418/X, routed afresh
  routed_1: net10691, driven by sg13g2_buf_8 eco_driver_buffer_4/X, routed afresh
  routed layout, pass 2: 0 pins over 0.704 ns or a capacitance limit
  routed layout, pass 2: 0 setup endpoints missing, 0 nets on paths under 0.1 ns routed round about
  routed: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing

The round's own routing had again taken net10691 round the macros (2,988
um of global route for pins 353 um apart, -0.321 ns on the path at pass
1, eco_routed_1_detoured_nets.rpt). Routed afresh it is 363 um of
detailed route, 70 fF in sign-off's slow-corner extraction (run 21: 1,936
um). The round's own timing ended at +0.24 ns setup and +0.03 ns hold.

The ECO revision's sign-off inside `make signoff`, with the record:

::

  PASS  electrical   19 of 19 items passed
        slew/func/slow_1p08V_125C: 0 pins over; worst ANTENNA_501/A 0.7574 ns (at most 0.8)
  PASS  slack        39 of 39 items passed
        setup/func/slow_1p08V_125C: 0.12362 ns (at least 0), me_valid to u_ingress.buffer_head[41]$_DFFE_PN0P_/D
  SIGNOFF PASS bvt_eco: 31 passed; not applicable: rebuilt, levels, record

Setup +0.124 ns at the slow corner (me_valid to u_ingress.buffer_head[41]),
hold +0.102 / +0.083 / +0.026 ns (slow, typical, fast, at 60 ps), clock
pin slew 57.2 ps, port skew 0.426 ns on clk_core and 0.042 ns on clk_fab,
static IR drop 0.097% (VDD) and 0.153% (VSS), 81.1 mW on the workload,
cell area 648,911 um2, 36,137 placed cells, routed wire 2.185 m, 2.13% of
the cells changed by sign-off's count (587 added, 184 moved, 387 resized
against the base); ports, pins, pin order, outline, clock tree and logic
unchanged (frozen check).

Before and after, at the ECO revision's limits (sign-off):

::

  figure                        run 21                   run 22
  net10691, detailed route      1,936 um                 363 um
  setup WNS, slow corner        -0.497 ns (1 endpoint)   +0.124 ns
  hold WNS, slow / typ / fast   +0.102 / +0.082 / +0.026 +0.102 / +0.083 / +0.026 ns
  worst transition, slow        0.780 ns (wire16404/A)   0.757 ns (ANTENNA_501/A)
  placed cells, changed         36,139, 2.13%            36,137, 2.13%
  verdict                       SIGNOFF FAIL (slack)     SIGNOFF PASS, 31 checks

The base
========

The base's sign-off inside the same `make signoff` gave SIGNOFF PASS on
30 checks with the same figures as run 21 (runs/signoff.csv unchanged for
the base): setup +0.032 ns, hold +0.116 / +0.076 / +0.036 ns, clock pin
slew 56.9 ps, port skew 0.454 and 0.041 ns, IR drop 0.097% and 0.152%,
80.4 mW, cell area 635,602 um2 (57.29%), 35,363 placed cells.

Own checks and views
====================

Every own check of `make signoff` passed: the four-state reset check
(1,153 and 1,139 cycles), the scan shift test on both revisions (nine
chains of 570 to 571 and 227 flip-flops, 4,788 in all), the floorplan
check (53.7% placed, within 50.3 to 55.0%), the macro driver check, the
closed base's utilization (57.29%, hold buffers 4.94%), the clock check on
both revisions (port-register spread 0.121 / 0.044 / 0.064 ns on the base
and 0.127 / 0.045 / 0.064 ns on the ECO revision, for the estimator,
interpolator and fabric; macro clock pins within 0.084 ns of their
registers on the base and 0.081 ns on the ECO revision, limit 0.100) and
the frozen-macro check. `make views` wrote both revisions' views and
compared them: 285 pins alike in the pin order file, 287 in the
abstracts, antenna areas on the same 255 pins with other values on 22.
`make signoff` ended with every step passed.

Checks outside `make signoff`
=============================

Run on run 22's databases after its `make signoff`, each in a folder of
its own:

- `signoff run signoff/bvt.toml --release` on the base (files of
  eff0b47): SIGNOFF PASS, 31 checks.
- `signoff run signoff/bvt_eco.toml --release` on the ECO revision:
  SIGNOFF PASS, 32 checks.
- The kit's extra DRC rules on the ECO revision's GDS (`make
  drc-extra-rules-eco`): PASS, 3 of 3 items, 3,004 s.
- The diode-only antenna deck on both revisions' GDS (`make
  antenna-strict`): 2 gates over the ratio on each revision, the same
  two at 200.3 against 200 (around 1,959.5, 1,313 um), as on run 21's
  base.

Not run
=======

A rebuild on a second machine was not run for the flow at this commit;
rebuilds were shown to repeat across machines for run 19 (records
r18_repeat and r19_machines). The kit's extra DRC rules on the base were
run on run 21's base, whose GDS run 22 keeps, and were not run again.
The closure's first round's log of run 21 (closure.log of flow variant
closed_1) was overwritten when a `make signoff` started before the dates
were set stopped in that round's first minutes; its database was not
touched (7caf117f before and after).
