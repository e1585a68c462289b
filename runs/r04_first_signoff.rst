.. ----------------------------------------------------------------------------
.. r04_first_signoff.rst
.. First routed layout and the first whole sign-off run
.. ----------------------------------------------------------------------------

===============================================
Run 04: first routed layout and whole sign-off
===============================================

With the gaps between macros closed to placement (commit 10cfa3b), global
route finished without overflow and detailed routing ended with no
violation:

::

  Layer   Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
  Metal2    188057   59300     31.53%      0 /  0 / 0
  Metal3    355352  105059     29.56%      0 /  0 / 0
  Metal4    459493   55218     12.02%      0 /  0 / 0
  Metal5    631118   61328      9.72%      0 /  0 / 0
  [INFO DRT-0199]   Number of violations = 0.

The whole sign-off run (`signoff run signoff/bvt.toml`, commit 945a83d for
the configuration, flow of commit 3f4da64) passed lock, design, size,
structure, bench, coverage, mutants, gatesim, equiv, rtl, crossings,
placement, macros, grid, routing, antenna, power, ir, lvs, corners,
parasitics, constrained, exceptions and sdc in both modes. It failed three
checks:

::

  fail hold/func/slow_1p08V_125C: -0.26323 ns (at least 0),
       u_scatter_bank_1.merge_entry[11]$_DFFE_PP_/Q to
       u_scatter_bank_1.gen_candidate[0].u_sram.u_macro/B_DIN[11];
       39 of 9508 endpoints miss
  fail slew/func/slow_1p08V_125C: 332 pins over; worst _35049_/A1 2.2 ns (at most 1.2)
  fail fanout/func/slow_1p08V_125C: 1 pins over;
       worst clkbuf_0_u_egress.port_clk/X 16 (at most 8)
  fail slew/func/typ_1p20V_25C (clocks): 420.9 ps (at most 150),
       u_scatter_bank_0.gen_candidate[0].u_sram.rdata_a[15]$_DFF_P_/CLK

Setup was met in every mode and corner. The hold misses are at the SRAM
write ports: the tree builder drove four write clock pins from one leaf
over a 344 fF net, so the pin saw a 0.55 ns edge, the macro's hold time
grew to 0.77 ns and its clock arrived 0.43 ns after the launching
register's. The transition misses are nets that repair had left just under
1.2 ns at placement and that routing and the extraction's maximum RC
pushed over. The fanout miss is the root of the small tree under the egress
output clock gate. The clock slew miss is a read capture leaf.

The own checks on this database: utilization 55.43%, hold-buffer share
2.91% (1,042 cells), all nine scan chains shifted, and 13 of 14 macro read
clocks more than 100 ps from their capture flip-flops.

The fixes went into run 05: every macro clock pin, write ports too, hangs
on a buffer of its own beside the registers that it talks to; the capture
flip-flops of each read port move onto leaf buffers of their own on the
same parent net; clock nets over eight loads are split; repair aims 30%
under the transition limit and 20% under the capacitance limits, and hold
is repaired with 0.08 ns in hand.
