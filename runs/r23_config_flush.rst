.. ----------------------------------------------------------------------------
.. r23_config_flush.rst
.. Run 23: the layout of the RTL of cd11e32, base only
.. ----------------------------------------------------------------------------

=====================================================
Run 23: the layout of the RTL of cd11e32, base only
=====================================================

The RTL of cd11e32 writes every configuration packet that the ingress holds
or accepts when the core sees a fabric reset (specification 9.3); before,
the flush that empties the ingress's buffer dropped them. The layout of the
RTL of aa574ee (runs 20 to 22) therefore does not hold it, and run 23 lays
the design out again: `make signoff SIGNOFF_RECORD=--record` in a clean
checkout of cd11e32 with an empty build folder. This record holds what the
run had reached when the session that started it ended: the base is closed
and signed off, and the ECO revision was being built. Its figures are the
base's only.

Flow
====

Synthesis gives 22,552 cells, 20,741 without buffers and ties (179 and 180
more than run 20). The stock stages took 16 s (synthesis), 4 minutes to
the placed database, 9.2 minutes for the clock tree, 8.2 minutes for
global routing and 36.6 minutes for detailed routing. Global routing ended
with 10 overflows (run 20: 18), all on Metal5, and detailed routing
cleared them (0 violations). Stage databases (first eight hex digits of
the MD5): 6_final ab35484b, closed base b498c766.

The closure's two rounds on sign-off's extraction:

::

  closed_1: before: 120 pins over transition, 0 over capacitance, 20 setup and 0 hold endpoints missing
            repaired: 10 pins over transition, 0 over capacitance, 124 setup and 1 hold endpoints missing
            152 cells added, 103 resized, 47 moved of 35510 placed (0.56%)
  closed:   before: 2 pins over transition, 0 over capacitance, 0 setup and 1 hold endpoints missing
            repaired: 0 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
            36 cells added, 1 resized, 1 moved of 35669 placed (0.10%)
            routed layout, pass 1: 11 pins over 1.056 ns or a capacitance limit
            routed_1: net16146 buffered at its driver fanout16147/X
            routed layout, pass 2: 0 pins over 1.056 ns or a capacitance limit
            routed: 0 pins over transition, 0 over capacitance, 14 setup and 0 hold endpoints missing

The first round's setup misses are those of its estimate at three times
the kit's RC, as in run 20. The last round's own timing read 14 setup
endpoints short (worst -0.07 ns) with both corners loaded; a session with
the slow corner alone and sign-off's extraction of the routed base before
closure found none short (worst +0.156 ns on clk_core), and sign-off of
the closed base below passed setup. The closure's routed check does not
act on setup.

The base's sign-off
===================

Inside `make signoff`, with the record:

::

  PASS  electrical   19 of 19 items passed
        slew/func/slow_1p08V_125C: 0 pins over; worst u_prefetch.u_core_reset.hold_count[4]$_DFFE_PN0P_/RESET_B 1.137 ns (at most 1.2)
  PASS  slack        39 of 39 items passed
        setup/func/slow_1p08V_125C: 0.17484 ns (at least 0), u_scatter_bank_3.merge_first_second$_DFF_P_/Q to u_scatter_bank_3.forward_below_second$_DFFE_PN_/D
  SIGNOFF PASS bvt: 30 passed; not applicable: frozen, rebuilt, levels, record

Before and after, the base at the base limits (sign-off):

::

  figure                         run 21/22 (aa574ee)        run 23 (cd11e32)
  setup WNS, slow corner         +0.032 ns                  +0.175 ns
  hold WNS, slow / typ / fast    +0.116 / +0.076 / +0.036   +0.091 / +0.082 / +0.022 ns
  clock pin slew, typical        56.9 ps                    67.9 ps
  port skew, clk_core            0.454 ns                   0.331 ns
  static IR drop, VDD / VSS      0.097% / 0.152%            0.104% / 0.153%
  power, workload                80.4 mW                    80.9 mW
  cell area, utilization         635,602 um2, 57.29%        641,507 um2, 57.46%
  placed cells                   35,363                     35,692
  routed wire                    2.145 m                    2.184 m
  timed / excepted endpoints     25,594 / 5,184             25,605 / 5,206

The bench of this run is that of cd11e32, eleven runs: the run that
checks configuration packets at a fabric reset (test=reset_fab_config)
came later, so sign-off's bench, coverage, mutants and gate-level checks
of this base did not include it, and its mutant figure (28 of 30, 18 of
20) counts a survivor in the flush's write path that that run kills.

The base's sign-off was therefore run again on the same databases with
the files of 785a8e5 (twelve bench runs), in a checkout and a folder of
its own, without the record (`signoff run signoff/bvt.toml -D
flow=... -j 6`). Every check passed (bench 16 of 16 items, gate-level
runs 24 of 24, mutants 29 of 30 and 18 of 20, coverage 99.8% of lines and
99.1% of branches, and the same timing) except the record, which it held
to run 22's figures in runs/signoff.csv (excepted endpoints 5,206 against
5,184). runs/signoff.csv now holds this run's base figures, as its
`make signoff` wrote them, and still run 22's figures of the ECO
revision.

The project's own checks on the base
====================================

Run by hand on the closed base while the ECO was built, each as `make
signoff` runs it (the four-state check and the scan test in folders of
their own):

::

  XCHECK PASS 1153 core and 1139 fabric cycles
  SCAN PASS chains 9, lengths 570 570 570 571 570 570 570 570 227, 4788 flip-flops
  check_floorplan: pass (placed 53.8%)
  PASS  every register drives the inputs of macros within 150.0 um
  check_utilization: pass (57.46%, hold buffers 5.02%)
  FAIL  estimator      clk_core         51    2.337    2.540    0.204    0.148
  ok    interpolator   clk_core        121    2.500    2.543    0.043    0.148
  ok    fabric         clk_fab         132    1.151    1.233    0.082    0.150
  check_clocks: 1 failures

The estimator's port registers were 51 against run 22's 44. The seven
new ones are configuration register bits (u_ingress.pending_height[2] to
[5], pending_width[3] and [5], pending_previous): the mend of cd11e32
writes a packet accepted at the edge of the flush straight from me_data,
so those bits lie one gate behind the estimator's ports, and the clock
tree does not balance them with the port registers. The RTL of fbbae59
registers that packet in the ingress's spare entry, as every push does,
and writes it a cycle later, while me_ready is low; the bench passes with
the same figures, and continuous integration's placed database of
fbbae59 has 43 estimator port registers, none of them a configuration
register (run 23's placed database: seven). The layout of run 23 no longer matches the RTL, and run
24 lays it out again.

Not finished
============

The ECO revision: its first two rounds had written their databases (the
second: 295 cells added, 178 resized, 97 moved, 1.09%) and the last round
had started when the run was stopped for the RTL of fbbae59. The ECO's
sign-off, the own checks on the ECO revision and the views of run 23 were
not run.
