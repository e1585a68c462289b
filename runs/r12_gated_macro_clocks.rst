.. ----------------------------------------------------------------------------
.. r12_gated_macro_clocks.rst
.. Macro clock pins on the ungated clock, whole sign-off run
.. ----------------------------------------------------------------------------

====================================================
Run 12: macro clocks off the gates, whole sign-off
====================================================

Run 12 took the flow files of commit 9ac62b9, with every macro clock pin
on the ungated clock. Its whole sign-off run ended in SIGNOFF FAIL with 26
checks passed. Equivalence, RTL match, gate-level runs and power, which
failed in run 10, passed.

========================== ======================================================
Item                       Run 12
========================== ======================================================
Setup WNS, slow            +0.683 ns
Hold WNS, fast             -0.023 ns on 1 endpoint, u_core_reset_sync stage 2 to
                           the SCD input of scatter bank 0's capture flip-flop
Pins over transition       22 slow, 6 typical, 3 fast; worst background bank 3
                           A_ADDR[3], 0.860 ns against 0.595 ns
Pins over capacitance      0
DRC, kit deck, main rules  no marker
Power, workload, typical   80.1 mW (run 09: 91.8 mW)
Cell area                  631,240 um2
Cells at synthesis         22,248
========================== ======================================================

The transitions are the same nets as in run 11: long routes from the bank
copies to banks 2 and 3, three to four times their placement length, which
the repair after routing times on the placement estimate. The ECO record
e02 saw the same effect on the ECO revision's long nets, and cured it with
a round that estimates the nets it changes at three times the kit's wire
RC, followed by a round on the kit's RC for the hold it hid.

Decision: no further placement change for these nets. What routing leaves
over a limit goes to a closure stage on the routed database (`make
closure`): the ECO script's repair, with the base constraints, on
sign-off's extraction, in those two rounds, written as the flow variants
closed_1 and closed. Sign-off reads the variant closed.
