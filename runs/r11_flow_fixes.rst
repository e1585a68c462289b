.. ----------------------------------------------------------------------------
.. r11_flow_fixes.rst
.. Branch buffers, back-edge keep-outs and the post-route estimate
.. ----------------------------------------------------------------------------

=================================================
Run 11: branch buffers and back-edge keep-outs
=================================================

Run 11 took the flow files of commit 645b37e: the branch buffers on shared
macro inputs, the NW.b1 keep-outs along the macros' back edges and the
placement estimate under the extracted wires after routing. It was judged
by sign-off checks run one group at a time (DRC, clocks, slack,
electrical); the function group was not run on it, and it still had the
macro clock hook of run 10.

========================== =============== ===============
Item                       Run 10          Run 11
========================== =============== ===============
DRC, kit deck, main rules  128 NW.b1       no marker
Clock pin slew and skew    not recorded    pass
Setup and hold (slack)     not recorded    pass
Pins over capacitance      1 (358 fF)      0
Pins over transition       63              18
========================== =============== ===============

The 18 pins are the address and read-enable inputs of background banks 2
and 3 (A_ADDR, A_REN), worst 0.86 ns against the macro's 0.595 ns. The
bank copies that drive them are placed at y = 640 to 750 um, below bank 0,
between the lookup logic that feeds them and the banks; their nets reach
the pins of banks 2 and 3 across the lower pair channel. Each net now
feeds one macro, so the repair after routing can buffer it, but it timed
its new wires on the placement estimate, on which these nets are met.

The integration notes take their clock and size figures from this run.
