.. ----------------------------------------------------------------------------
.. index.rst
.. Table of implementation runs
.. ----------------------------------------------------------------------------

==========================
Quandary-BVT Run Table
==========================

Every run that decided something is listed below, failed ones too, with its
record. Timing is at the slow corner, setup WNS and TNS per clock as
clk_core / clk_fab, and hold as the worst hold slack. Before routing the
figures use placement parasitics.

==== ======== ================ =================== ============= ======== ======== ===== =========================
Run  Commit   Stage reached    Setup WNS (ns)      TNS (ns)      Hold     Overflow DRC   Cell area, utilization
==== ======== ================ =================== ============= ======== ======== ===== =========================
01   eae95d4  placement        -6.04 / -0.80       -1651 / -22.4 no tree  not run  none  0.460 mm2, 51.9%
02   b0cc882  clock tree       +0.512 / +0.067     0 / 0         +0.03    not run  none  0.575 mm2, 55.2%
03   b0cc882  global route     as run 02           as run 02     +0.03    2261     none  as run 02
04   3f4da64  final, sign-off  +0.096              0             -0.263   0        1215  0.584 mm2, 55.4%
05   9eeaac3  final            +0.039              0             -0.007   0        none  not measured
06   9eeaac3  final            +0.017              0             +0.041   0        none  0.593 mm2
07   9eeaac3  final            -0.763              -1.60         +0.040   0        none  not measured
08   24a21e7  final, sign-off  -0.817              -1.69         +0.039   0        10    0.590 mm2, 55.6%
09   71c7a1d  final, sign-off  -0.525              -0.90         +0.039   0        10    0.591 mm2, 55.6%
==== ======== ================ =================== ============= ======== ======== ===== =========================

Runs 01 to 03 give WNS and TNS per clock as clk_core / clk_fab with
placement parasitics. From run 04 on, the figures come from sign-off's
timing on extracted parasitics, worst over both modes and the slow, typical
and fast corners; TNS is the sum over the missing endpoints. DRC is the
kit's deck in a whole sign-off run. Run 09 is the handed-over base.

Records: r01_first_placement.rst, r02_rtl_timing.rst,
r03_global_route.rst, r04_first_signoff.rst, r05_macro_clocks.rst,
r06_post_route_repair.rst, r07_side_halo.rst, r08_final.rst,
r09_hold_after_slew.rst.
