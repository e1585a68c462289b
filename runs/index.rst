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
10   ac36988  final, sign-off  not recorded        not recorded  n.r.     n.r.     128   not recorded
11   645b37e  final, groups    met                 0             met      n.r.     none  not recorded
12   9ac62b9  final, sign-off  +0.683              0             -0.023   n.r.     none  0.631 mm2
13   5c5817a  closed, release  +0.656              0             +0.021   0        none  0.632 mm2, 57.2%
14   4e67ce9  closed, ECO      +0.656              0             +0.021   0        none  0.632 mm2, 57.2%
15   dc2e7bc  closed, ECO      +0.023              0             +0.007   0        none  0.634 mm2, 57.2%
16   747219a  closed, ECO      +0.102              0             +0.008   0        none  0.634 mm2, 57.2%
17   cf38196  closed, ECO      +0.048              0             +0.007   0        none  0.634 mm2, 57.3%
18   5838a40  closed, ECO      +0.102              0             +0.008   0        none  0.634 mm2, 57.2%
19   c356ef9  closed           +0.024              0             +0.016   0        none  0.637 mm2, 57.3%
20   a6885db  closed, ECO      +0.032              0             +0.036   18 (grt) none  0.636 mm2, 57.3%
21   9ccefe9  closed, ECO      +0.032              0             +0.036   18 (grt) none  0.636 mm2, 57.3%
22   eff0b47  closed, ECO      +0.032              0             +0.036   18 (grt) none  0.636 mm2, 57.3%
23   cd11e32  closed           +0.175              0             +0.022   10 (grt) none  0.642 mm2, 57.5%
24   fbbae59  closed, ECO      +0.643              0             +0.022   81 (grt) none  0.639 mm2, 57.4%
25   80091e5  closed, ECO      +0.542              0             +0.019   81 (grt) none  0.640 mm2, 57.4%
26   35ae9ee  closed, ECO      +0.542              0             +0.019   81 (grt) none  0.640 mm2, 57.4%
==== ======== ================ =================== ============= ======== ======== ===== =========================

Runs 01 to 03 give WNS and TNS per clock as clk_core / clk_fab with
placement parasitics. From run 04 on, the figures come from sign-off's
timing on extracted parasitics, worst over both modes and the slow, typical
and fast corners; TNS is the sum over the missing endpoints. DRC is the
kit's deck in a whole sign-off run. Run 09 was the handed-over base until
run 13. Run 10's timing figures were not
recorded, run 11 was judged by groups of checks, and n.r. marks a figure
that was not recorded. Run 13 is the release run, built by `make signoff`
from a clean checkout: its base figures are those of the closure stage's
database. Runs 14 to 16 are `make signoff` from clean checkouts too. Run
14 rebuilt run 13's base exactly and changed the ECO script, and run 15
added the interpolator's port-register subtree. Run 16 changed only the
ECO script's third round; its base repeated run 15's up to the clock tree
and differs from detailed routing on. Run 16's base SIGNOFF PASS is
recorded in runs/signoff.csv, and its ECO revision failed sign-off (ECO
record e07). Run 17 is the release run: `make signoff` in a clean checkout
with an empty build folder, resumed once within that folder, with all
results made from the files of cf38196 (run record r17). It changed the
ECO script's last round (ECO records e08 and e09) and the release of kept
nets before routing; both revisions give SIGNOFF PASS with `--release`,
and runs/signoff.csv held run 17's figures of both at the release. Run 18
is `make signoff` at 5838a40, which runs the clock tree step and every
repair at one thread, in two clean checkouts side by side (18a and 18b);
their databases were byte-identical stage by stage, and its base is
byte-identical to run 16's (record r18_repeat). runs/signoff.csv then held run
18's ECO revision's figures (SIGNOFF PASS with --record). Run 19 is two
clean checkouts of c356ef9, which destroys the tree hooks' emptied leaves
in name order and adds the flow's own antenna diodes: 19a, `make signoff`
with the record, and 19b, the build under another path, masked AVX2 and
FMA and 12 CPUs; their databases were byte-identical from detailed
routing on and at the tree step, and their globally routed databases were
equal in content (record r19_machines). runs/signoff.csv then held run 19's
base figures (SIGNOFF PASS with --record, and SIGNOFF PASS against it in
19b), and the ECO revision's that 19a recorded at b53440e. Run 20 is the
layout of the RTL of aa574ee, made with the flow fixes of a389a31 to
ad72336 (the tree step's emptied leaves destroyed after its repair, and
global routing allowed to end with its 18 overflows at scatter bank 1's
pin channel, which detailed routing cleared). Its ECO revision gives
SIGNOFF PASS, and its base fails sign-off on 16 pins over the transition
limit (record r20_rtl_mend). Run 21 keeps run 20's layout up to routing
and makes the closure's and the ECO's last round time their own routed
layout, buffer or route again the nets over the transition limit, and
repeat (record r21_routed_check); its base gives SIGNOFF PASS, and its
ECO revision fails sign-off on one setup endpoint, 0.497 ns short.
Run 22 keeps run 21's closed base and first two ECO rounds and runs the
ECO's last round again with eff0b47's script, which routes afresh a net
that it routes again (a net whose pins stay put had kept its old global
route) and times setup in its routed check (record r22_fresh_route); both
revisions give SIGNOFF PASS, the ECO revision at +0.124 ns of setup, and
runs/signoff.csv then held run 22's figures of both. Run 23 lays out the RTL
of cd11e32, which writes the configuration packets that a fabric reset
finds in the ingress, from a clean build folder; its base gives SIGNOFF
PASS but fails the project's clock check (estimator port-register spread
0.204 ns), and its ECO revision was stopped unfinished when the RTL of
fbbae59 removed the cause (record r23_config_flush). Run 24 lays out the
RTL of fbbae59 from a clean build folder; both revisions give SIGNOFF PASS,
but the project's clock check fails on both, on arrivals that the routed
tree sets (record r24_port_clocks). Run 25 keeps run 24's layout up to
the routed base and closes it again with the clock balance of 80091e5 in
the closure's last round, then makes the ECO revision again (record
r25_clock_balance); runs/signoff.csv holds run 25's figures of both
revisions.
Both of run 25's revisions give SIGNOFF PASS, and every own check of its
`make signoff` passes. Run 26 is `make signoff` of 35ae9ee, whose bench
adds two stalled core resets to test=reset_core, from an empty build
folder. It repeats run 25's databases byte for byte, and both revisions
give SIGNOFF PASS with the figures of runs/signoff.csv (record r26_rebuild).
The table gives the base's figures.

Records: r01_first_placement.rst, r02_rtl_timing.rst,
r03_global_route.rst, r04_first_signoff.rst, r05_macro_clocks.rst,
r06_post_route_repair.rst, r07_side_halo.rst, r08_final.rst,
r09_hold_after_slew.rst, r10_changed_rtl.rst, r11_flow_fixes.rst,
r12_gated_macro_clocks.rst, r13_release.rst, r14_gates_free.rst,
r15_port_clocks.rst, r16_release.rst, r17_release.rst, r18_repeat.rst,
r19_machines.rst, r20_rtl_mend.rst, r21_routed_check.rst,
r22_fresh_route.rst, r23_config_flush.rst, r24_port_clocks.rst,
r25_clock_balance.rst, r26_rebuild.rst, and
r17_checks.rst for the checks made on run 17's databases after release
1.0 (the kit's extra DRC rules on both revisions, a stricter antenna deck,
the count of excepted endpoints and the abstracts' antenna areas). The ECO
revision's runs are in
e01_eco_measure.rst, e02_eco_rounds.rst, e03_release_eco.rst,
e04_gates_free.rst, e05_last_round.rst, e06_hold_margin.rst,
e07_release_eco.rst, e08_last_round_guards.rst and e09_release_eco.rst.
