.. ----------------------------------------------------------------------------
.. r01_first_placement.rst
.. First synthesis and placement of the full design
.. ----------------------------------------------------------------------------

=====================================
Run 01: first synthesis and placement
=====================================

The complete RTL (commit eae95d4 with the packed-array edits of the next
commit) was synthesized with CANDIDATES = 2 and placed on the planned
2340 x 1560 um floorplan. No repair_timing ran before these figures, so the
buffer trees are those of repair_design alone.

Synthesis gave 24,027 cells with the 14 macros, or 22,284 without the 1,743
buffers that ABC inserts. The design holds 3,546 flip-flops and 357,022 um2 of
standard cells at the slow corner. With CANDIDATES = 1 the four scatter
macros of the second candidate and their merge logic would go, which moves
the count further from the planned 30,000 instances and the 14 macros, so
CANDIDATES stays at 2.

Placement figures at the slow corner, ideal clocks, are listed below.

============================== ==============
Figure                         Value
============================== ==============
clk_core WNS / TNS             -6.04 / -1651 ns
clk_fab WNS / TNS              -0.80 / -22.4 ns
Hold endpoints within 20 ps    417
Nets over 0.8 ns transition    284
Utilization                    51.9%
Farthest DOUT capture flop     30.9 um
============================== ==============

The worst paths are in the RTL, not in the placement:

::

  u_prefetch.buffer_read_index -> u_update.bg_wr_entry[28]   slack -6.04
  u_lookup.neighbour_3[3]      -> u_lookup.product_x_4[15]   slack -2.98
  u_drain.buffer_half          -> u_drain.head_odd[37]       slack -2.52
  u_project.slot_phase         -> u_scatter_bank_0.write_list[20] slack -1.46

The prefetch beat passed through the update's ageing arithmetic in the cycle
it arrived, the lookup's empty-neighbour selection and multipliers shared one
stage, the drain's buffer control fanned out to 128 multiplexer selects, and
one slot phase register drove 480 endpoints across the macro column. Each was
fixed in its unit (run 02). The DOUT capture flops had drifted up to 356 um
from their pins in the run before, and the placement hook now moves them
beside their pins after global placement.
