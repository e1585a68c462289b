.. ----------------------------------------------------------------------------
.. r10_changed_rtl.rst
.. First full run of the changed RTL on the frozen outline
.. ----------------------------------------------------------------------------

==================================================
Run 10: the changed RTL on the 2330 x 1552 outline
==================================================

Run 10 was the first full run after the RTL changes 1 to 4 of the
specification's change notes (bank copies, drain and project registers of
each scatter bank, interpolator port registers on the ungated clock, clock
gates on the idle groups), on the outline fixed at RTL freeze, with the
flow files of commit ac36988: floorplan derived from the core box by query,
leaf buffers on trunk clock nets, macro read-clock buffers sized to the
middle of their captures, and repair margins taken from the flow's and
sign-off's slack on the same databases.

Its whole sign-off run ended in SIGNOFF FAIL. What decided the next runs:

- Equivalence, RTL match, gate-level runs and power failed on the four
  background write clocks. The hook that hangs each macro clock pin on the
  parent of its registers' leaf took the update's gated bank-write clock,
  so B_CLK of the background banks was gated. Commit 9ac62b9 hangs such a
  pin on the clock gate's clock input and stops the flow if any macro clock
  pin ends behind a gate.
- 63 pins over transition at the slow corner, most of them SRAM inputs on
  nets shared by several macros, where hold repair had left delay cells
  with a weak last stage. Commit 8175e66 gives each macro input on a shared
  net a branch buffer before repair at the clock tree.
- 128 NW.b1 markers, now along the macros' back edges as well as at the
  channel corners. Commit e4eef56 keeps channel cells off the back edges.
- One repair buffer drove 358 fF against 300 fF. Commit 5f4afd3 gives the
  repair after routing a placement estimate under the extracted wires, so
  that it no longer takes a net that it changed for bare pins (EST-0027).
