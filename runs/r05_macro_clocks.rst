.. ----------------------------------------------------------------------------
.. r05_macro_clocks.rst
.. Macro clock pins on their own buffers, repair margins
.. ----------------------------------------------------------------------------

===========================================
Run 05: macro clock pins and repair margins
===========================================

Run 05 took the fixes of run 04 into the flow: every macro clock pin on a
buffer of its own beside the registers it talks to, the capture flip-flops
of each read port on leaf buffers of their own, clock nets over eight loads
split, repair aiming 30% under the transition limit and 20% under the
capacitance limits, and hold repaired with 0.08 ns in hand.

The first attempt stopped in the clock tree hook:

::

  [ERROR FLW-0951] no register found for the clock of
  u_scatter_bank_0.gen_candidate\[0\].u_sram.u_macro port B

The search for the register behind a write port's DIN[0] followed only the
first input of each gate and gave up after five levels. It now searches
breadth first through eight levels, and the run went through.

The timing and electrical checks of `signoff run --only timing` on the
routed database:

::

  PASS  slack       setup met in every mode and corner
  fail  hold/func/fast_1p32V_m40C: -0.007323 ns, u_lookup.row_sum_4[168]$_DFF_PN0_/Q
        to u_project.block_entry[7]$_DFFE_PP_/SCD; 2 of 9508 endpoints miss
  fail  slew/func/slow_1p08V_125C: 99 pins over; worst _36480_/A1 1.678 ns
  PASS  clocks      16 of 16

The clock checks, the fanout and capacitance limits and almost all hold
misses of run 04 were gone. What remained came from routed nets that were
longer than the global route had estimated, which led to the repair after
detailed routing of run 06.
