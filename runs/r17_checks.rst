.. ----------------------------------------------------------------------------
.. r17_checks.rst
.. Run 17: checks on its databases after release 1.0
.. ----------------------------------------------------------------------------

====================================================
Run 17: checks on its databases after release 1.0
====================================================

These checks read run 17's databases and layouts (run record "Run 17:
release run of both revisions") and change neither revision. They were
run after release 1.0 (commit d778123).

The kit's extra DRC rules
=========================

`make drc-extra-rules FLOW_BUILD=<run 17's flow folder>` ran sign-off's
drc check alone, from a copy of signoff/bvt.toml with the kit's extra rules
switched on, on the closed base's GDS of run 17 (four threads, from 11:42
to 13:13):

::

  PASS  drc          3 of 3 items passed, 5460 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked
  deck: ran 862 KLayout rules (590 in the release run, without the extra rules)

`make drc-extra-rules-eco` at commit a5aa3fb, the same on the ECO
revision's GDS of run 17 (four threads, from 12:25 to 13:57):

::

  PASS  drc          3 of 3 items passed, 5517 s
          note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
          note: density was not checked
  deck: ran 862 KLayout rules

Neither run found a marker. Inside the macros, which the kit's deck takes
as black boxes, nothing was checked, and density is not part of either run.

Antennas, by a stricter copy of the kit's deck
==============================================

The kit's antenna deck counts a gate as protected when any diffusion
reaches its net, even through a metal above the one being judged, and
sign-off's antenna check reads the cells' and macros' LEF areas, not the
layout. A copy of the kit's antenna deck that counts only antenna diodes
(the copy that the sign-off tool's notes for this kit give) was run with
KLayout on each revision's GDS of run 17, once by hand and once by
`make antenna-strict` (about 15 minutes a revision, one thread), with the
same result. It flags the cumulative ratio of metal area to gate area
over 200 on a net without a diode:

=============================== ============== ============== ==============
Gate, inside the macro          Net            Base           ECO
=============================== ============== ============== ==============
u_prefetch.gen_candidate[0]     A_DIN[7]       204.0          204.0
u_sram.u_macro, x 1447.8 um                    (Metal3)       (Metal3)
u_prefetch.gen_candidate[0]     A_DIN[16]      208.4          208.4
u_sram.u_macro, x 1738.2 um                    (Metal3)       (Metal3)
=============================== ============== ============== ==============

Each gate is flagged once for each layer from Metal3 to TopMetal2 (the
cumulative ratio does not grow above Metal3) and with two boxes, 20 items
in each report. The two gates lie inside the prefetch macro, under its
A_DIN[7] and A_DIN[16] pins (the nearest pins, 0.25 um away), whose nets
come from a buffer of the block and, by the deck's ratios per layer, reach
no metal above Metal3. The ratio counts the
macro's own wire to the gate with the block's, while the macro's LEF gives
a gate area and a partial metal area that the flow's antenna repair
judged within the rule. Both ratios stay under 220, which those notes
allow from this deck, but neither net has a diode. They are listed as a
weakness in the README; no diode was added, since either revision would
have to be routed again.

The count of endpoints under a timing exception
===============================================

The base's record holds sign-off's count of endpoints under a timing
exception exactly. It was 4,970 in run 16 and 4,968 in run 17. The
sign-off runs' timing audits (the record runs of both, slow corner) show
where the two endpoints went: in shift mode, run 16's timer took the input
of the antenna diode ANTENNA_203 as a timed endpoint, reached from
rst_fab_n (slack +19.117 ns at the slow corner) and covered by both reset
exceptions, the maximum delay from the reset ports and the hold false path
from them (section "Asynchronous resets" of the common constraints). Each
exception counted it once, 2,286 endpoints each against 2,285 in run 17.
ANTENNA_203 sat on the net from the fabric reset path into the D input of
u_fab_reset_seen.stage1, the first stage of the core's synchronizer of the
fabric reset. Run 17's routing put no diode on that net, and every
other covered set was equal in both runs. The functional mode's counts are
the same in both runs.

Why the timer takes that one diode input as an endpoint, and not the
inputs of the other 264 diodes of run 16, was not found. A rebuild whose
antenna repair puts a diode on such a net changes the count, so the base's
record can fail on a rebuild with an otherwise equal result.

Antenna areas in the abstracts
==============================

`make views` at commit b6b1772, with run 17's databases and extractions
named on the command line, wrote both revisions' views again; the abstract
writer now adds each signal pin's antenna areas. The comparison and its
planted faults gave:

::

  PASS  pin order: 285 pins alike
  PASS  abstract size: SIZE 2330 BY 1552 ;
  PASS  abstract pins: 287 alike
  PASS  antenna areas: on the same 255 pins, with other values on 25
  make views-compare-bad, moved pin:   FAIL  abstract pin me_valid differs
  make views-compare-bad, no areas:    FAIL  antenna areas: 1 pins have them in one revision only: me_valid

An abstract written before that commit gives no area on any pin, and the
comparison fails it ("base gives them on 255 pins, eco on 0"). The areas
are listed in the integration notes, section 8.2. The Liberty models of
this pass hold the per-corner arcs as before (the clock-to-output of
ip_rsp_valid starts at 2.700, 1.770 and 1.250 ns at the slow, typical and
fast corners).
