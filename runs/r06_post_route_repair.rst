.. ----------------------------------------------------------------------------
.. r06_post_route_repair.rst
.. Repair on extracted wires after detailed routing
.. ----------------------------------------------------------------------------

=========================================
Run 06: repair after detailed routing
=========================================

Run 06 started from the global route of run 05 and added flow/post_route.tcl
as the hook after detailed routing: the routed wires are extracted, slew,
capacitance and hold are repaired against them, unchanged cells are locked
while the new and resized ones are legalized, the wires of the touched nets
are removed, and those nets are routed again incrementally.

::

  [INFO RSZ-0034] Found 66 slew violations.
  [INFO RSZ-0039] Resized 47 instances.
  [INFO RSZ-0038] Inserted 12 buffers in 38 nets.
  [INFO RSZ-0032] Inserted 17 hold buffers.
  [INFO FLW-0980] repair touched 195 nets, routed again

Sign-off timing on the result:

=========================== ============== ==============
Check                       Run 05         Run 06
=========================== ============== ==============
setup WNS (ns)              +0.039         +0.017
hold WNS (ns)               -0.007         +0.041
pins over transition        99             20
pins over capacitance       0              1
antenna violations          0              13
=========================== ============== ==============

The rerouted nets were not checked for antennas, so 13 broke the rule; the
hook now repairs antennas after its routing. The 20 pins still over the
transition limit are nets that the rerouting itself lengthened.
