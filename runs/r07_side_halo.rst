.. ----------------------------------------------------------------------------
.. r07_side_halo.rst
.. Side halos for the well rules, a second repair round
.. ----------------------------------------------------------------------------

============================================
Run 07: side halos and a second repair round
============================================

The kit's deck in the whole sign-off run of run 04 found 1,215 well markers,
all along the left and right edges of the macros:

::

  fail rule/NW.b1: 544 of '5.1.NW.b1 : Min. PWell width between NWell regions
       (different net) is 1.8 um' at (2013.34, 1213.38) in bvt ...
  fail rule/NBL.d: 541 of '5.3.NBL.d : Min. PWell width between nBuLay and
       NWell (different net) is 2.2 um' ...
  NBL.c: 130

The side halo of 1 um let standard-cell n-wells stand within 1.8 um of the
macros' wells and buried layer. Run 07 went from the floorplan with a 5 um
side halo, and with a second round of the repair after detailed routing.

The second round made timing worse:

::

  fail setup/func/slow_1p08V_125C: -0.76342 ns, u_lookup.request_x[2]$_DFF_PN0_/Q
       to u_background.gen_bank[2].u_sram.u_macro/A_ADDR[0]; 4 of 9541 endpoints miss
  fail slew/func/slow_1p08V_125C: 26 pins over; worst
       u_background.gen_bank[2].u_sram.u_macro/A_ADDR[0] 1.594 ns (at most 0.5952)

The lookup's address path to the background macros carried five delay cells
(3.3 ns) and ended in a 1.6 ns edge at the macro pin, whose hold time grows
with the input transition. Hold repair had answered the slow edge with more
delay. Run 08 goes back to one repair round, with 30% transition margin,
from the global route of run 07.
