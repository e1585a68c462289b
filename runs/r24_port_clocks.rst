.. ----------------------------------------------------------------------------
.. r24_port_clocks.rst
.. Run 24: the layout of the RTL of fbbae59, and the clock check it failed
.. ----------------------------------------------------------------------------

==========================================================================
Run 24: the layout of the RTL of fbbae59, and the clock check it failed
==========================================================================

Run 24 lays out the RTL of fbbae59: `make signoff SIGNOFF_RECORD=--record`
in a clean checkout of fbbae59 with an empty build folder. The session
that started it ended during detailed routing, and the next session
ran the same command again in the same checkout and build folder: make
kept every finished stage (no file given back another date) and ran
detailed routing again from its start.
Both revisions gave SIGNOFF PASS, but the project's clock check failed
on both, and the cause, found below, lies in the tree as routed, which the
ECO revision keeps; run 25 therefore closes the base again with a new last
closure round and makes the ECO revision again from it.

Flow
====

Synthesis gives 22,539 cells (sign-off's count), 20,715 without buffers and
ties. The stock stages took 12 s (synthesis), 1.4 minutes of global
placement, 8.2 minutes for the clock tree, 5.2 minutes for global routing
and 24.5 minutes for detailed routing. Global routing ended with 81
overflows (run 23: 10): 4 on Metal2, 18 on Metal3, 19 on Metal4 and 40
on Metal5. Detailed routing cleared them (0 violations). Stage databases
(first eight hex digits of the MD5): 6_final 1a23d672, first closure
round 855286b9, closed base af42fbf8.

The closure's two rounds on sign-off's extraction:

::

  closed_1: before: 127 pins over transition, 0 over capacitance, 16 setup and 3 hold endpoints missing
            repaired: 3 pins over transition, 0 over capacitance, 56 setup and 0 hold endpoints missing
            138 cells added, 59 resized, 30 moved, 0 removed of 35467 placed, 0.47% added or moved
  closed:   before: 2 pins over transition, 0 over capacitance, 0 setup and 5 hold endpoints missing
            repaired: 2 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
            42 cells added, 6 resized, 3 moved, 0 removed of 35620 placed, 0.13% added or moved
            routed layout, pass 1: 2 pins over 1.056 ns or a capacitance limit
            routed_1: rd_addr\[26\] buffered at its driver _24442_/Y
            routed layout, pass 2: 0 pins over 1.056 ns or a capacitance limit
            routed: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing

The base's sign-off
===================

Inside `make signoff`, with the record:

::

  PASS  slack        39 of 39 items passed
        setup/func/slow_1p08V_125C 0.64301 ns, me_valid to u_ingress.buffer_head[40]$_DFFE_PN0P_/D
        hold/func/fast_1p32V_m40C 0.021655 ns, scan_in[6] to u_update.res_col[0]$_DFF_PN0_/SCD
  PASS  clocks       16 of 16 items passed
        port_skew/func/slow_1p08V_125C/clk_core 0.3639 ns (at most 0.5),
          u_lookup.gen_bank[2].bank_request_x[8]$_DFFE_PN0P_/CLK at 2.915, mean 2.552
        slew/func/typ_1p20V_25C 138.26 ps (at most 150), u_lookup.gen_bank[2].bank_request_x[8]$_DFFE_PN0P_/CLK
  SIGNOFF PASS bvt: 30 passed; not applicable: frozen, rebuilt, levels, record

Before and after, the base at the base limits (sign-off):

::

  figure                         run 23 (cd11e32)           run 24 (fbbae59)
  setup WNS, slow corner         +0.175 ns                  +0.643 ns
  hold WNS, slow / typ / fast    +0.091 / +0.082 / +0.022   +0.057 / +0.064 / +0.022 ns
  clock pin slew, typical        67.9 ps                    138.3 ps
  port skew, clk_core            0.331 ns                   0.364 ns
  static IR drop, VDD / VSS      0.104% / 0.153%            0.123% / 0.128%
  power, workload                80.9 mW                    80.5 mW
  cell area, utilization         641,507 um2, 57.46%        638,952 um2, 57.39%
  placed cells                   35,692                     35,650
  routed wire                    2.184 m                    2.172 m
  timed / excepted endpoints     25,605 / 5,206             25,615 / 5,216

The project's clock check on the base
=====================================

`make check-clocks` on the closed base, run by hand while the ECO was
built, and on the stage databases before it:

::

  database             estimator        interpolator     scatter bank 1, candidate 1, A_CLK
  4_cts (placement)    0.297 ns FAIL    0.105 ns         0.279 ns FAIL
  6_final (routed)     0.183 ns FAIL    0.373 ns FAIL    0.366 ns FAIL
  closed_1             0.183 ns FAIL    0.351 ns FAIL    0.379 ns FAIL
  closed               0.183 ns FAIL    0.351 ns FAIL    0.379 ns FAIL
  limit                0.148 ns         0.148 ns         0.100 ns

The fabric interface (0.058 ns) and the other macro read ports passed.

Cause
=====

Each arrival was traced through the tree on the first closure round's
database with the slow corner and that round's sign-off extraction.

- Estimator. Its 43 port registers are no configuration register (the
  mend of fbbae59 held), but twelve of them (u_ingress.buffer_spare[0] to
  [5] and [36] to [39], and me_ready) are placed in the middle of the die,
  near x = 1,030 to 1,180 um, where they feed the ingress's other logic,
  and the other 31 at the west edge. The register tree reaches the middle
  leaves about 0.15 ns before the west ones (2.36 to 2.40 ns against 2.48
  to 2.54 ns routed). The port-register subtree of flow/port_clocks.tcl
  is built for the interpolator only.
- Interpolator. Its subtree spread 0.057 ns when built. After routing,
  the seven registers of ip_port_clock_leaf_3 came 0.21 to 0.25 ns after
  the rest: the branch net ip_port_clock_branch_1 was routed 1,362 um for
  pins 344 um apart in half perimeter, and the leaf net 828 um for 235 um
  (report_wire_length), so the leaf buffer's input arrived 0.08 ns late
  with a 0.257 ns edge and its output took 0.286 ns. One register of that
  leaf, u_lookup.gen_bank[2].bank_request_x[8], lies 180 um from the
  others, across a macro row; sign-off names it for both the port skew
  and the clock pin slew above.
- Macro read port. The 32 capture registers of scatter bank 1, candidate
  1, port A sit on four leaves: the two west leaves at 3.00 ns, with the
  pin at 3.006 ns, and the two east ones at 2.63 to 2.66 ns.

Of the 1,759 clock nets of the first closure round, 19 were routed more
than twice their half perimeter plus 60 um (run 22's closed base: 13).
They lie in the channels between the macro rows, which the congestion map
shows full, and where global routing ended with its overflow. Three
scratch global routes of the clock tree database gave no remedy at this
stage: routing the detoured clock nets afresh on the routed database
shortened some of their guides but not the leaf's; routing clock nets on
Metal3 to Metal5 only, or Metal4 and Metal5 only, left 13 and 42 clock
nets with guides over three times their half perimeter plus 200 um,
against 12 for the flow's global route.

Mend
====

The check fails on arrivals that the routed tree sets, and the ECO
revision keeps the base's tree, so the mend goes into the base's last
closure round: eco/clock_balance.tcl (commit 80091e5). For each
interface's port registers and each macro read port's capture registers
it times the arrivals on sign-off's extraction of the layout that the
round reads, and puts buffer stages before the clock pins of those that
arrive early, each stage sized from sg13g2_buf_1 to sg13g2_buf_8 to bring
them nearest the group's target, until the group lies within 0.10 ns (an
interface) or 0.05 ns of the pin (a macro). The routed check at the end of
the round times the groups again on its own extraction and evens out any
group over 0.13 ns or 0.085 ns once more. A scratch session of that code
on the first closure round's database and extraction added 49 buffers and
brought the estimator from 0.197 to 0.070 ns, the interpolator from 0.389
to 0.097 ns, the macro port from 0.408 to 0.028 ns, and one other macro
port from 0.098 to 0.021 ns (sign-off's extraction reads these groups
wider than the check's own). Run 25 closes the base again with it.

The ECO revision of run 24
==========================

`make signoff` went on to the ECO revision of this base while the cause
was traced, and ended with every step passed except the clock check on
both revisions:

::

  eco_1 ... eco: 0.86% of the placed cells added or moved in the last round
  SIGNOFF PASS bvt_eco: 31 passed; not applicable: rebuilt, levels, record
    setup +0.674 ns; hold +0.122 / +0.108 / +0.032 ns (slow / typ / fast);
    clock pin slew 137.2 ps; port skew 0.391 ns; frozen: 0 changes to ports,
    pins, pin order, outline, clock tree and logic
  XCHECK PASS 1153 core and 1139 fabric cycles
  SCAN PASS chains 9, lengths 570 571 570 570 570 571 570 570 227 (base and ECO)
  check_floorplan: pass; macro drivers: pass; check_utilization: pass
  check-clocks base, check-clocks eco: FAIL (the same three groups)
  make signoff: failed: check-clocks base, check-clocks eco

The run's record went into the checkout of fbbae59 and was not committed;
runs/signoff.csv holds run 25's figures. The kit's extra DRC rules, the
diode-only antenna deck and `--release` runs were not run on run 24.
