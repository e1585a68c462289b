.. ----------------------------------------------------------------------------
.. r25_clock_balance.rst
.. Run 25: run 24's layout closed again with the clock balance, both revisions
.. ----------------------------------------------------------------------------

================================================================================
Run 25: run 24's layout closed again with the clock balance, both revisions
================================================================================

Run 24 (record r24_port_clocks) laid out the RTL of fbbae59, and both of
its revisions gave SIGNOFF PASS, but the project's clock check failed on
both: three groups of registers were clocked too far apart once the tree
was routed. Commit 80091e5 adds the clock balance to the base's last
closure round (eco/clock_balance.tcl), and run 25 is `make signoff
SIGNOFF_RECORD=--record` of 80091e5 in a clean checkout, with a build
folder that started as a copy of run 24's flow folder up to the routed
base: synthesis, placement, clock tree and routing come from files whose
content is the same at fbbae59 and 80091e5, so make kept them, and it ran
both closure rounds, the base's sign-off, the ECO revision, its sign-off,
the own checks and the views.

The base
========

The first closure round wrote the same database as run 24's (MD5
855286b9), since eco/eco.tcl adds nothing to that round. The last round
(closed base af42fbf8 in run 24, 5dd7589f now):

::

  before: 2 pins over transition, 0 over capacitance, 0 setup and 5 hold endpoints missing
  clock balance: 49 buffers added
    interface  estimator        43 pins  spread 0.197 -> 0.070 ns
    interface  interpolator    121 pins  spread 0.389 -> 0.097 ns
    macro      u_scatter_bank_1.gen_candidate[1].u_sram.u_macro A_CLK  32 pins  spread 0.408 -> 0.028 ns
    (sign-off's extraction of the first round; one other macro port 0.098 -> 0.021 ns)
  repaired: 2 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  94 cells added, 6 resized, 3 moved, 0 removed of 35620 placed, 0.27% added or moved
  routed layout, pass 1: 2 pins over 1.056 ns or a capacitance limit
  routed layout, pass 1: 0 clock groups beyond the routed check's limits
    (estimator 0.062, interpolator 0.071, fabric 0.058 ns; widest macro port 0.075 ns)
  routed_1: rd_addr\[26\] buffered at its driver _24442_/Y
  routed layout, pass 2: 0 pins over 1.056 ns or a capacitance limit
  routed layout, pass 2: 0 clock groups beyond the routed check's limits
  routed: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing

Of the 49 buffers, 35 went on the interpolator's 15 earlier leaves (one
to three stages each, 114 registers; the latest register,
u_lookup.gen_bank[2].bank_request_x[8], sets the group's target), six on
the six leaves of the estimator's twelve registers in the middle of the
die, one each, six on the two east leaves of the macro port, three each,
and two on two leaves of scatter bank 2, candidate 0, port A.

The project's clock check on the closed base, run by hand as soon as it
was written:

::

  ok    estimator      clk_core         43    2.481    2.543    0.062    0.148
  ok    interpolator   clk_core        121    2.869    2.940    0.071    0.148
  ok    fabric         clk_fab         132    1.173    1.232    0.058    0.150
  ok    u_scatter_bank_1.gen_candidate[1].u_sram.u_macro   A_CLK  clk_core  3.006  3.000  3.082  0.075  0.100
  (every other macro read port within 0.042 ns)
  check_clocks: pass

The base's sign-off, inside `make signoff`, with the record:

::

  SIGNOFF PASS bvt: 30 passed; not applicable: frozen, rebuilt, levels, record
  setup/func/slow_1p08V_125C 0.54208 ns, u_lookup.gen_bank[1].bank_request_y[3]$_DFFE_PN0P_/Q
    to u_background.gen_bank[1].u_sram.u_macro/A_MEN
  hold/func/fast_1p32V_m40C 0.019314 ns, u_update.block_fg_high[4]$_DFF_PN0_/Q
    to u_ingress.buffer_spare[2]$_DFFE_PN0P_/SCD
  port_skew/func/slow_1p08V_125C/clk_core 0.35596 ns (at most 0.5),
    u_lookup.gen_bank[2].bank_request_x[8]$_DFFE_PN0P_/CLK at 2.916, mean 2.56

Before and after, the base at the base limits (sign-off):

::

  figure                         run 24 (closed base af42fbf8)   run 25 (closed base 5dd7589f)
  setup WNS, slow corner         +0.643 ns                       +0.542 ns
  hold WNS, slow / typ / fast    +0.057 / +0.064 / +0.022        +0.057 / +0.064 / +0.019 ns
  clock pin slew, typical        138.3 ps                        138.3 ps
  port skew, clk_core            0.364 ns                        0.356 ns
  static IR drop, VDD / VSS      0.123% / 0.128%                 0.124% / 0.128%
  power, workload                80.5 mW                         80.8 mW
  cell area, utilization         638,952 um2, 57.39%             639,620 um2, 57.41%
  placed cells                   35,650                          35,702
  routed wire                    2.172 m                         2.173 m
  timed / excepted endpoints     25,615 / 5,216                  25,615 / 5,216
  own clock check                FAIL (3 groups)                 pass

The setup path now ends at a background memory's enable from an
interpolator port register, whose clock the balance delayed by about
0.3 ns.

The ECO revision
================

The three ECO rounds from the new closed base (ECO revision 61fe93f9):

::

  eco_1: before: 421 pins over transition, 0 over capacitance, 0 setup and 1 hold endpoints missing
         114 cells added, 257 resized, 119 moved, 0 removed of 35716 placed, 0.65% added or moved
  eco_2: before: 102 pins over transition, 0 over capacitance, 29 setup and 7 hold endpoints missing
         326 cells added, 181 resized, 106 moved, 0 removed of 35855 placed, 1.20% added or moved
  eco:   before: 5 pins over transition, 0 over capacitance, 0 setup and 5 hold endpoints missing
         277 cells added, 5 resized, 3 moved, 0 removed of 36189 placed, 0.77% added or moved
         routed layout, pass 1: 3 pins over 0.704 ns or a capacitance limit; 0 setup endpoints missing
         routed_1: net16821 buffered at its driver hold16822/X
         routed layout, pass 2: 0 pins over 0.704 ns or a capacitance limit; 0 setup endpoints missing
         routed: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing

The ECO revision's sign-off, inside `make signoff`, with the record:

::

  SIGNOFF PASS bvt_eco: 31 passed; not applicable: rebuilt, levels, record
  setup/func/slow_1p08V_125C 0.56349 ns, me_valid to u_ingress.buffer_head[40]$_DFFE_PN0P_/D
  hold/func/fast_1p32V_m40C 0.029518 ns, u_update.bg_wr_entry[33]$_DFF_P_/Q
    to u_background.gen_bank[1].u_sram.u_macro/B_DIN[1]
  slew/func/slow_1p08V_125C 0 pins over; worst u_prefetch.buffer_beat[196]$_DFF_PN0_/D 0.7366 ns (at most 0.8)
  frozen: 0 changes to ports, pins, pin order, outline, clock tree and logic
  changed cells 2.32% (627 added, 217 moved, 429 resized)

The rest of `make signoff`
==========================

::

  XCHECK PASS 1153 core and 1139 fabric cycles
  SCAN PASS chains 9, lengths 570 571 570 570 570 571 570 570 227 (base and ECO revision)
  check_floorplan: pass (placed 53.8%)
  PASS  every register drives the inputs of macros within 150.0 um
  check_utilization: pass (57.41%, hold buffers 5.35%)
  check_clocks, base: pass (0.062 / 0.071 / 0.058 ns; macro read pins within 0.075 ns)
  check_clocks, ECO:  pass (0.069 / 0.080 / 0.067 ns; macro read pins within 0.082 ns)
  PASS  14 macros in the base's places and orientations
  views: pin order 285 pins alike, abstract size and 287 pins alike,
         antenna areas on the same 255 pins, with other values on 46
  make signoff: every step passed

runs/signoff.csv was written by the two sign-off runs. Run in folders of
their own after `make signoff`:

::

  signoff run signoff/bvt.toml --release:           SIGNOFF PASS bvt: 31 passed
  signoff run signoff/bvt_eco.toml --release:       SIGNOFF PASS bvt_eco: 32 passed
  sign-off's drc with the kit's extra rules, base:  PASS drc 3 of 3 items passed, 2741 s
  the same on the ECO revision:                     PASS drc 3 of 3 items passed, 2767 s
  the diode-only antenna deck (make antenna-strict's deck and report):
                                                    base 0 items, ECO 0 items
  make views-summary, views-summary-bad:            pass; the bad model stopped the summary

Both extra-rule runs noted that the macros are black boxes (the kit's
SRAM layout is not checked inside) and that density was not checked.

Run 22's base had two gates at a ratio of 200.3 under the diode-only
deck; this layout has none. The first two ECO rounds' changed-cell figures
are close to run 24's (0.65% and 1.18 to 1.20%), since the ECO starts from
nearly the same base.

Not run
=======

A rebuild on a second machine, and `make signoff` of 80091e5 from an
empty build folder: the stages up to the routed base were run 24's, made
from an empty folder at fbbae59 with the same files for those stages.
