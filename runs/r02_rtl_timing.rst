.. ----------------------------------------------------------------------------
.. r02_rtl_timing.rst
.. RTL timing fixes and the clock tree
.. ----------------------------------------------------------------------------

====================================
Run 02: RTL timing fixes, clock tree
====================================

The slow paths of run 01 were fixed in the RTL (commit 09e6fa3) and the
ready path of commit b0cc882 was added. The flow then ran from synthesis
through the clock tree and its timing repair, with timing-driven global
placement switched on and the capture flops moved beside their DOUT pins
after global placement.

Synthesis gave 23,653 cells with the 14 macros (21,495 without ABC's
buffers) and 4,398 flip-flops. The figures below use placement parasitics at
the slow corner.

=============================== ================ ================
Figure                          Placed           After clock tree
=============================== ================ ================
clk_core WNS / TNS              +0.309 / 0 ns    +0.512 / 0 ns
clk_fab WNS / TNS               +1.774 / 0 ns    +0.067 / 0 ns
Worst hold slack                not judged       +0.03 ns
Hold endpoints within 20 ps     336              0
Hold buffers                    none             647 (1.84% of cell area)
Nets over 0.8 ns transition     44               not measured
Utilization                     53.0%            55.2%
SRAM read capture setup slack   not judged       0.97 ns
=============================== ================ ================

The SRAM read paths keep 0.97 ns, just under the 1.0 to 1.3 ns that the
specification derives, because every DOUT bit reaches a flip-flop within
26 um. The macro clock pins are balanced against their capture flip-flops
only to -0.27 to +0.33 ns, which misses the 100 ps of specification section
10.4: the capture flip-flops of one port already spread over up to 0.3 ns on
the register tree. This stays open.

The early sign-off run on the placed database passed lock, sdc, constrained
and exceptions in both modes.
