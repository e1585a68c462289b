.. ----------------------------------------------------------------------------
.. r08_final.rst
.. One repair round on the run 07 global route
.. ----------------------------------------------------------------------------

======================================
Run 08: one repair round after routing
======================================

Run 08 took the global route of run 07 (5 um side halos) and the repair
after detailed routing in a single round with 30% transition margin. Its
flow files are those of commit 24a21e7. Detailed
routing ended with no violation and no antenna fault. Its whole sign-off
run is summarized here; run 09 replaced it as the handed-over base.

::

  [INFO RSZ-0032] Inserted 58 hold buffers.
  worst slack max 0.08
  worst slack min 0.05
  [INFO FLW-0980] the repair touched 292 nets, routed again
  [INFO ANT-0002] Found 0 net violations.

The whole sign-off run failed three checks; DRC is given in the README:

::

  fail setup/func/slow_1p08V_125C: -0.81707 ns (at least 0), u_lookup.request_x[2]$_DFF_PN0_/Q
       to u_background.gen_bank[2].u_sram.u_macro/A_ADDR[0]; 3 of 9541 endpoints miss
  fail slew/func/slow_1p08V_125C: 30 pins over; worst
       u_background.gen_bank[2].u_sram.u_macro/A_ADDR[0] 1.825 ns (at most 0.5952)
  fail slew/func/typ_1p20V_25C (clocks): 189.3 ps (at most 150),
       u_scatter_bank_1.read_entry[0]$_DFFE_PP_/CLK; 2 of 4398 pins over

The setup and transition misses are one net. Column address bit 0 of
background banks 0 and 2 is one net to two macros 370 um apart. At the
clock tree its estimated edge at the macro pins was slow, the macros' hold
time grows with the input transition, and hold repair (with 0.08 ns in
hand) put five delay cells, 3.3 ns, on the lookup's address path. They were
in the database already after the clock tree, so neither the global-route
repair nor the repair after routing removed them. The fix is to run
repair_design on the macro input pins before hold repair in the clock tree
hook, or to give each bank its own address register. Run 09 tried the
first.

The own checks on this database:

=================================== =========== ==========================
Check                               Result      Target
=================================== =========== ==========================
Utilization                         55.60%      53 to 59%
Hold-buffer share of cell area      3.47%       under 10%
Scan shift, nine chains             pass        every chain, exact length
Macro clock pin to capture skew     13 to 95 ps under 100 ps, all 14 pass
Estimator port-register skew        30 ps       148 ps
Interpolator port-register skew     423 ps      148 ps (miss)
Fabric port-register skew           89 ps       150 ps
=================================== =========== ==========================
