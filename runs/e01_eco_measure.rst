.. ----------------------------------------------------------------------------
.. e01_eco_measure.rst
.. What the ECO limits leave to repair on run 09
.. ----------------------------------------------------------------------------

=================================================
ECO 01: the base of run 09 at the ECO limits
=================================================

The second stepping is re-signed at 60 ps of hold uncertainty and a
transition limit of 0.8 ns (the SRAM inputs keep their own 0.595 ns at the
slow corner). Before any edit, the routed base of run 09 was timed at those
limits with the ECO constraints (constraints/eco), on sign-off's extraction
of run 09, one session for each mode and corner as sign-off times them
(`make eco-measure-base`, eco/measure.tcl). No cell was changed.

::

  func slow   setup_wns_ns -0.5251   setup_endpoints_missing 2
  func slow   hold_wns_ns   0.1279   hold_endpoints_missing  0
  func fast   hold_wns_ns   0.0189   hold_endpoints_missing  0   hold_ends_0_to_20ps 1
  func slow   pins_over_transition 436   nets_over_transition 100
  func typ    pins_over_transition  12   nets_over_transition   3
  func fast   pins_over_transition   2   nets_over_transition   1

The counts at each corner, equal in both modes except for setup:

========================================= ========== ========== ==========
Item                                      Slow       Typical    Fast
========================================= ========== ========== ==========
Hold WNS at 60 ps (ns)                    +0.128     +0.082     +0.019
Hold endpoints missing at 60 ps           0          0          0
Hold endpoints within 20 ps of missing    0          0          1
Nets over 0.8 ns (pins)                   100 (436)  3 (12)     1 (2)
Pins over capacitance                     1          0          0
Setup WNS, functional mode (ns)           -0.525     +2.027     +2.785
Setup endpoints missing                   2          0          0
========================================= ========== ========== ==========

Hold needs no repair at 60 ps. The base was repaired with 0.08 ns in hand
at the clock tree and 0.05 ns after routing, so the extra 20 ps of
uncertainty only takes the fast corner from +0.039 to +0.019 ns. The hold
work of the ECO is whatever its own buffers and resizes take from paths
near that margin.

The ECO is a transition repair. The 100 nets over 0.8 ns at the slow
corner are long nets with a weak last stage, most between 0.80 and
0.95 ns. Three exceed 1 ns, all on the lookup's column address bit 0 to
background banks 0 and 2 (net16173 and the two nets that feed it), which
is also the only miss at the typical and fast corners (0.64 ns against
the macro's 0.38 ns there) and the cause of the two setup misses that run 09
already had. Curing that net should therefore cure setup too.

The estimate is one added buffer or one resize for each net over the
limit, so 100 to 200 changed cells, of which about 100 are added and
almost all others resized in place. Resized cells that grow may move when
they are legalized. The allowance of 3% is 1,038 of the 34,601 placed
cells, about five times the estimate.
