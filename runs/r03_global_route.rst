.. ----------------------------------------------------------------------------
.. r03_global_route.rst
.. Global route overflow over the macro columns
.. ----------------------------------------------------------------------------

=======================================
Run 03: global route overflow on macros
=======================================

The first global route of the run 02 database stopped with overflow:

::

  Layer    Resource  Demand  Usage (%)  Max H / Max V / Total Overflow
  Metal2     188057   58175     30.93%      1 /  2 / 482
  Metal3     355352  108534     30.54%      2 /  1 / 114
  Metal4     459493   60124     13.08%      1 /  2 / 1125
  Metal5     631118   68202     10.81%      2 /  1 / 540
  [ERROR GRT-0116] Global routing finished with congestion.

Usage is low on average, so the overflow is local. Of the 2,198 congested
cells of the report, almost all lie over macros in columns P and Q, and
they come from fewer than 200 nets. Over a macro Metal1 and Metal3 are
obstructed, and the supply pins and obstructions of Metal4 cover the whole
width, so nothing can cross a macro vertically and only Metal5 crosses it
horizontally. The nets that overflowed had cells in the 20 um gaps between
back-to-back macros, or at the ends of the columns, which reach their
fanout only across a macro, for example a buffer in the gap above a pair
that drives the address pins inside the pair's channel.

A trial global route on the same database with lighter layer adjustments
(0.30, 0.30, 0.10, 0.10 in place of 0.65, 0.50, 0.15, 0.15) still left 825
overflows, so capacity was not the cause. The floorplan script now closes
every strip narrower than 40 um between macros of a column, and between a
column and the core edge, to placement. The flow was run again from the
floorplan (run 04).
