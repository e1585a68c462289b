.. ----------------------------------------------------------------------------
.. e07_release_eco.rst
.. ECO revision of run 16
.. ----------------------------------------------------------------------------

==================================
ECO 07: the ECO revision of run 16
==================================

`make signoff` of run 16 (commit 747219a) built the ECO revision from run
16's closed base in the three rounds of eco/eco.tcl, the third at the
kit's wire RC with a hold margin of 0.06 ns and a second hold repair (ECO
record e06). Run 16's base is not run 15's (run record r16), so the hand
runs of record e06, made on run 15's second round, did not predict this
revision. The rounds logged:

::

  eco_1  [INFO FLW-0971] before: 407 pins over transition, 0 over capacitance, 0 setup and 1 hold endpoints missing
  eco_1  [INFO FLW-0972] 91 cells added, 244 resized, 121 moved, 0 removed of 34868 placed, 0.61% added or moved
  eco_2  [INFO FLW-0971] before: 50 pins over transition, 0 over capacitance, 0 setup and 8 hold endpoints missing
  eco_2  [INFO FLW-0972] 207 cells added, 78 resized, 44 moved, 0 removed of 34975 placed, 0.72% added or moved
  eco    [INFO FLW-0971] before: 4 pins over transition, 0 over capacitance, 0 setup and 6 hold endpoints missing
  eco    [INFO FLW-0971] repaired: 4 pins over transition, 0 over capacitance, 0 setup and 0 hold endpoints missing
  eco    [INFO FLW-0972] 217 cells added, 8 resized, 4 moved, 0 removed of 35195 placed, 0.63% added or moved

The third round began with four pins over 0.8 ns on sign-off's extraction
of the second round, all on one net, and ended with the same four. The
net is req_addr[29], driven by u_project.req_addr[29] (sg13g2_sdfrbpq_2,
the largest scan flip-flop) to two loads beside it and to the repair
buffer wire16373, 320 um to the north. Its extracted wire is 240 fF,
several times what a 320 um route would carry, so its route runs far
longer than the distance between its pins. The transition repair found the net
and left it unchanged, in `make signoff` and again when run by hand on the
same database with its verbose report. It judges its fixes on its own
placement estimate of the net, on which the net meets the limit:

::

  wire16373/A ^ 0.32:0.84 v 0.27:0.70
  [INFO RSZ-0034] Found 16 slew violations.
  [INFO RSZ-0039] Resized 8 instances.
  [INFO RSZ-0038] Inserted 3 buffers in 8 nets.
  wire16373/A ^ 0.32:0.84 v 0.27:0.70

Sign-off of the revision inside `make signoff` gave SIGNOFF FAIL: 28
checks passed, the frozen ports, pins, pin order, outline, clock tree and
logic, macros, DRC, LVS, antennas, routing, gate-level runs, power and IR
among them, and transition, capacitance, clock pin slew and setup failed,
with the record open.

::

  fail slew/func/slow_1p08V_125C: 26 pins over; worst u_scatter_bank_1.gen_candidate[0].u_sram.rdata_a[14]$_DFF_P_/SCD 1.637 ns (at most 0.8)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_scatter_bank_1.gen_candidate[0].u_sram.u_macro/A_DOUT[14] 209.7 fF (at most 64)
  fail slew/func/typ_1p20V_25C: 168.76 ps (at most 150), u_scatter_bank_1.gen_candidate[0].u_sram.rdata_a[14]$_DFF_P_/CLK
  fail setup/func/slow_1p08V_125C: -0.026741 ns (at least 0), u_lookup.gen_bank[2].bank_request_y[3]$_DFFE_PN0P_/Q to u_background.gen_bank[2].u_sram.u_macro/A_MEN

Every failing pin but those of req_addr[29] belongs to one register. The
third round resized u_scatter_bank_1.gen_candidate[0].u_sram.rdata_a[14]
from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2, and the legalization, with
every unchanged cell locked, found room for the larger cell only 325 um
away, at (595.2, 230.6) um against (576.5, 555.7) um in the second
round's database. Its clock, scan and data nets were then routed across
that distance. The project's clock check fails on the same register: the
macro's read clock is 103 ps from its captures, against 100 ps. The setup
miss is on the path type that binds the base (a per-bank request copy into
a background bank's A_MEN pin), and the hold repair to 0.06 ns spent what
was left of it.

=============================== ==================== ====================
Item                            Run 15's ECO         Run 16's ECO
=============================== ==================== ====================
Third round                     kit RC, hold margin  kit RC, hold margin
                                0.02 ns              0.06 ns, second hold
                                                     repair
Setup WNS, slow                 +0.008 ns            -0.027 ns
Hold WNS at 60 ps, slow / typ / -0.013 / +0.066 /     +0.172 / +0.102 /
fast                            -0.017 ns            +0.053 ns
Pins over 0.8 ns, slow          0                    26, worst 1.637 ns
Pins over capacitance           0                    1, 209.7 fF
Clock pin slew, typical         52.8 ps              168.8 ps
Changed cells, goal 3%          1.46%                1.93% (515 added, 169
                                                     moved, 330 resized)
Power, workload                 80.7 mW              80.8 mW
Verdict                         SIGNOFF FAIL         SIGNOFF FAIL
=============================== ==================== ====================

The hold margin of record e06 met hold at every corner. The ECO script
still needs three changes, none tried yet: legalization that may not move
a resized cell far (or no resizing of flip-flops), a repair for nets that
stay over the limit on the extraction while meeting it on the estimate,
and a hold margin that leaves setup met on the A_MEN paths.
