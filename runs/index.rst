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

==== ======== ================ ======================= ============= ======== ======== ===== ======================
Run  Commit   Stage reached    WNS (ns)                TNS (ns)      Hold     Overflow DRC   Area, utilization
==== ======== ================ ======================= ============= ======== ======== ===== ======================
01   eae95d4  placement        -6.04 / -0.80           -1651 / -22.4 no tree  not run  none  0.460 mm2 cells, 51.9%
02   b0cc882  clock tree       +0.512 / +0.067         0 / 0         +0.03    not run  none  0.575 mm2 cells, 55.2%
03   b0cc882  global route     as run 02               as run 02     +0.03    2261     none  as run 02
==== ======== ================ ======================= ============= ======== ======== ===== ======================

Records: r01_first_placement.rst, r02_rtl_timing.rst, r03_global_route.rst.
