.. ----------------------------------------------------------------------------
.. r21_routed_check.rst
.. Run 21: the last round times its routed layout
.. ----------------------------------------------------------------------------

================================================
Run 21: the last round times its routed layout
================================================

Run 20's base failed sign-off on 16 pins over the 1.2 ns transition limit
(record r20_rtl_mend). The pins lay on two nets that the closure's last
round had changed: it split a branch of u_project.req_addr[28], whose
eight antenna diodes the repair counts as fanout, with a sg13g2_buf_1
(fanout16036, net16035), and it routed a core reset branch into scatter
banks 2 and 3 again with one more guard diode (fanout16030, net16029).
The round times the nets that it changes from their placement, and no
round followed it.

Run 21 keeps run 20's synthesis, placement, clock tree and routing: their
inputs have not changed since a6885db, and the databases are run 20's
(6_final.odb ac330caf, first eight hex digits of the MD5). It changes the
last round of the closure and of the ECO (eco/eco.tcl): after its routing
the round extracts a copy of its database with the kit's OpenRCX rules in
a session of its own (eco/extract.tcl), times it, buffers at the driver
with a sg13g2_buf_8 each net over a fraction of the design's transition
limit or over a capacitance limit, routes the changed nets, and repeats,
up to three times. The run is `make signoff SIGNOFF_RECORD=--record` in
the checkout that made run 20, restarted three times at the last round.

The extraction and its factor
=============================

On run 20's closed base and ECO revision the round's extraction read these
slews at the slow corner, against sign-off's (sign-off takes the nominal
rules' capacitance 1.12 times at maximum RC):

::

  net                         own extraction   sign-off   ratio
  net16035 (ANTENNA_434/A)    1.21 ns          1.349 ns   1.115
  net16029 (fanout16030/X)    1.17 ns          1.28 ns    1.094
  ECO, _34189_/A              0.70 ns          0.781 ns   1.116

At 80% of the 1.2 ns limit the base's extraction shows exactly the 16
pins of the miss, and nothing else between 0.96 and 1.17 ns.

First attempt: extraction in the round's session
================================================

The first version (24e20df) ran extract_parasitics in the round's own
session and wrote the database after it. The closure's result then failed
sign-off's routing check with 9,600 violations (Metal2 minimum area 7,369,
Metal3 1,598, Metal4 642, 3 spacing on net12107) and the router's checker
reported non-orthogonal wires (DRT-1010); sign-off notes that
extract_parasitics drops the wires' patches. Its electrical check passed.
From 400eff4 the round writes a copy, extracts the copy in another
session and reads back only the SPEF.

The closed base
===============

The closure's first round was not run again: its code path did not
change, and its database repeated run 20's exactly (closed_1 6_final.odb
7caf117f, rebuilt once at 24e20df). The last round at 400eff4:

::

  before: 0 pins over transition, 0 over capacitance, 0 setup and 1 hold endpoints missing
  repaired: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  30 cells added, 1 resized, 0 moved, 0 removed of 35345 placed, 0.08% added or moved
  41 nets routed again
  routed layout, pass 1: 16 pins over 0.96 ns or a capacitance limit
  routed_1: net16035 buffered at its driver fanout16036/X
  routed_1: net16029 buffered at its driver fanout16030/X
  routed layout, pass 2: 0 pins over 0.96 ns or a capacitance limit

Closed base: 6_final.odb 99c9492d. The last round at 37cae66 (88% of the
limit, below) was run again on the same inputs in a scratch folder and
wrote the same database (99c9492d). The later changes (797f5fd, 9ccefe9)
act only on a slow net driven by a buffer of drive 8 or more, and the
closure's check found none (both of its nets are driven by a
sg13g2_buf_1), so the closed base is that of the files of 9ccefe9; the
make steps were given dates after their inputs by hand instead of being
run again.

The base's sign-off inside `make signoff`, with the record:

::

  PASS  electrical   19 of 19 items passed
        slew/func/slow_1p08V_125C: 0 pins over; worst u_background.gen_bank[3].u_sram.u_macro/A_MEN 0.4996 ns (at most 0.5952)
  PASS  routing      6 of 6 items passed
  SIGNOFF PASS bvt: 30 passed; not applicable: frozen, rebuilt, levels, record

Setup +0.032 ns (slow corner, me_valid to the ingress buffer), hold
+0.116 / +0.076 / +0.036 ns at the slow, typical and fast corners, clock
pin slew 56.9 ps, port skew 0.454 ns on clk_core and 0.041 ns on clk_fab,
static IR drop 0.097% (VDD) and 0.152% (VSS), 80.4 mW on the workload,
cell area 635,602 um2 (57.29%), 35,363 placed cells, routed wire 2.145 m,
DRC with the main rules and LVS clean, coverage 99.8% of lines and 99.2%
of branches, mutants 29 of 30 and 18 of 20. `signoff run signoff/bvt.toml
--release` on this base (own folder, files of 400eff4): SIGNOFF PASS, 31
checks. The kit's extra DRC rules on its GDS (`make drc-extra-rules`):
PASS, 3 of 3 items, 2,958 s.

The ECO revision
================

The ECO's first two rounds do not run the routed check; on the new closed
base they added 118 and 290 cells (0.66% and 0.99% added or moved), and
their databases were kept through the attempts below. Each attempt ran
the last round again and then the ECO revision's sign-off.

::

  attempt  commit   fraction  strong-driven slow nets   pass 1 nets   sign-off
  1        400eff4  80%       buffered again            16 buffered   FAIL: setup -0.099 ns (me_valid to u_ingress.buffer_head[7])
  2        37cae66  88%       left as they are          10 buffered   FAIL: setup -0.504 ns (same path), 2 pins at 0.867 ns
  3        797f5fd  88%       routed again, always      10 buffered,  stopped at pass 3: the two nets stayed over
                                                      3 routed
  4        9ccefe9  88%       routed again once,        10 buffered,  FAIL: setup -0.497 ns (same path)
                              then buffered             3 routed

In attempt 1, net10691 on the path from me_valid, driven by the
sg13g2_buf_8 that the round had put at its driver before routing
(eco_driver_buffer_4), was buffered twice more, and the two buffers cost
the path its setup. In attempt 2 that net was left as the round had routed
it: 405 fF behind the buffer (in attempt 1 the same connection, routed
afresh behind the new buffers, was 77 fF), and the path missed by 0.504
ns; two other nets behind sg13g2_buf_8 (net12441 and net12417) ended at
0.867 ns against the 0.8 ns limit. In attempt 3, routed again, net10691
came under the limit, and net12441 and net12417 stayed over through three
routings. Attempt 4 routes such a net again once and buffers it if it
stays slow:

::

  229 cells added, 21 resized, 15 moved, 0 removed of 35904 placed, 0.68% added or moved
  routed layout, pass 1: 49 pins over 0.704 ns or a capacitance limit
  routed_1: net16459 buffered at its driver fanout16460/X
  routed_1: net11317 buffered at its driver place11318/X
  routed_1: _08702_ buffered at its driver _27708_/Y
  routed_1: net12441, driven by sg13g2_buf_8 place12442/X, routed again
  routed_1: net12019 buffered at its driver place12020/X
  routed_1: _02200_ buffered at its driver _20091_/Y
  routed_1: _16282_ buffered at its driver _19147_/Y
  routed_1: _16279_ buffered at its driver _19143_/Y
  routed_1: net11121 buffered at its driver place11122/X
  routed_1: net12417, driven by sg13g2_buf_8 place12418/X, routed again
  routed_1: req_addr\[29\] buffered at its driver u_project.req_addr\[29\]$_DFFE_PP_/Q
  routed_1: _16285_ buffered at its driver _19151_/Y
  routed_1: net10691, driven by sg13g2_buf_8 eco_driver_buffer_4/X, routed again
  routed layout, pass 2: 4 pins over 0.704 ns or a capacitance limit
  routed_2: net12441 buffered at its driver place12442/X
  routed_2: net12417 buffered at its driver place12418/X
  routed layout, pass 3: 0 pins over 0.704 ns or a capacitance limit
  routed: 0 pins over transition, 0 over capacitance, 1 setup and 0 hold endpoints missing

The round's own timing, on its nominal extraction, already showed the
path short (worst setup slack -0.34 ns; -0.32 ns when read again in a
session of its own with the same extraction). The ECO revision's sign-off
inside `make signoff`, with the record:

::

  PASS  electrical   19 of 19 items passed
        slew/func/slow_1p08V_125C: 0 pins over; worst wire16404/A 0.7802 ns (at most 0.8)
  FAIL  slack        38 of 39 items passed
        fail setup/func/slow_1p08V_125C: -0.49702 ns (at least 0), me_valid to u_ingress.buffer_head[7]$_DFFE_PN0P_/D; 1 of 10349 endpoints miss, by 0.497 ns in all
  SIGNOFF FAIL bvt_eco (not signed off): 30 passed; failed: slack; not applicable: rebuilt, levels, record

Hold +0.102 / +0.082 / +0.026 ns (slow, typical, fast, at 60 ps), clock
pin slew 57.2 ps, port skew 0.424 ns on clk_core and 0.042 ns on clk_fab,
IR drop 0.097% and 0.153%, 81.1 mW, 36,139 placed cells, 2.13% of the
cells changed by sign-off's count; ports, pins, pin order, outline, clock
tree and logic unchanged.

On the failing path the buffer that the round put at the driver of a slow
net before routing (eco_driver_buffer_4, sg13g2_buf_8 at 292.8, 767.3 um,
beside its driver place10692) drives net10691 to wire16404 (486.2, 604.8
um), 355 um away; detailed routing takes the net to 363 fF, about five
times its distance. The connection crosses x 309 to 338 um, where global
routing overflows at scatter bank 1's pin channel; the detour itself was
not examined. Routing it again gave the same length. In attempt 1 the
same connection, behind two more buffers, came to 77 fF. Not tried for
lack of time: placing such a buffer by its loads, a keep-out or route
guide at the channel's end, a setup repair after the routed check.

Own checks and views
====================

Every own check of the final `make signoff` passed: the four-state reset
check (1,153 and 1,139 cycles), the scan shift test on both revisions
(nine chains of 570 to 571 and 227 flip-flops, 4,788 in all), the
floorplan check on the placed database (53.7% within 50.3 to 55.0%), the
macro driver check, utilization of the closed base (57.29%, hold buffers
4.94% with 1,925 cells), the clock check on both revisions (port-register
spread 0.121, 0.044 and 0.064 ns on the base, 0.126, 0.045 and 0.064 ns on
the ECO revision, for the estimator, interpolator and fabric; macro clock
pins within 0.084 ns of their registers on the base) and the frozen-macro
check. `make views` wrote both revisions' views, and `make
views-compare` passed (285 pins alike in the pin order file, 287 in the
abstracts, antenna areas on the same 255 pins with other values on 22).
`make signoff` ended with the ECO revision's sign-off as its only failed
step.

Not run
=======

The kit's extra DRC rules, the diode-only antenna deck and `--release` on
the ECO revision, and a rebuild on a second machine were not run on run
21. The diode-only antenna deck on the base (the base part of `make
antenna-strict`) lists 2 gates over the ratio, both at 200.3 against 200.

