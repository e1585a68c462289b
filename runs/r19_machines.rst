.. ----------------------------------------------------------------------------
.. r19_machines.rst
.. Run 19: rebuilds that repeat across machines
.. ----------------------------------------------------------------------------

==============================================
Run 19: rebuilds that repeat across machines
==============================================

Run 18 showed two rebuilds of commit 5838a40 byte-identical at every stage
on one machine. A clean rebuild of 5a8f56f (the same flow files) on a
second machine, an AMD EPYC with 15 CPUs, AVX2 and FMA and no AVX-512,
from another checkout path, did not repeat it: its placement equalled run
18's (3_place.odb cd8ded0e), but its database after the clock tree did not
(578ec40e against run 18's b523c054), and every stage after it differed.
Both revisions there met every limit and every own check, but both
sign-off runs failed their record: the base on the count of endpoints
under a timing exception (4,968 against 4,970), the ECO revision on that
count, on its setup slack (0.261 against 0.079 ns) and on its share of
changed cells (2.05% against 1.94%).

This record finds the cause, shows the fixes of commits 44ea1df and
e5bb414, and gives run 19. The machine of this record is of the same kind
as that second machine (AMD EPYC, family 25 model 1, 15 CPUs, AVX2 and
FMA, no AVX-512, glibc 2.41).

The tree step on different machines
===================================

`make place` at 5a8f56f in a clean checkout here gave 3_place.odb
cd8ded0e again. From that database the tree step alone (`make
do-4_1_cts`, in a scratch folder of its own for each test, one thread as
the flow sets it) ran ten times side by side, five times with the flow
files of 5a8f56f and five times with those of 44ea1df, under the machine
differences that could be made here:

::

  flow      condition                                          4_1_cts.odb
  5a8f56f   checkout /work/old, all 15 CPUs                    a8c26f4d
  5a8f56f   the same again                                     a8c26f4d
  5a8f56f   taskset to 4 CPUs                                  a8c26f4d
  5a8f56f   GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA         f93192f7
  5a8f56f   a checkout and build folder with longer paths      a139b5c2
  44ea1df   checkout /work/fix, all 15 CPUs                    8df146bd
  44ea1df   taskset to 4 CPUs                                  8df146bd
  44ea1df   taskset to 1 CPU                                   8df146bd
  44ea1df   GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA         8df146bd
  44ea1df   a checkout and build folder with longer paths      8df146bd

(first eight hex digits of each MD5; each run took 18 to 19 minutes). The
masked CPU features were confirmed with `ld.so --list-diagnostics`, which
no longer listed the x86-64-v3 level as active. With the flow files of
5a8f56f the step gave three different databases here, none of them run
18's or the second machine's, each of which had its own checkout path:
the checkout's path and the CPU features that the C library sees change
the result, the CPU count does not. With those of 44ea1df the five
conditions gave one database.

What differs
============

Each database was written out as DEF and its cell and net ids listed
(`write_def`, and `getId` of every instance and net):

::

  database               whole DEF   COMPONENTS  sorted     NETS       ids
  5a8f56f, plain         a7afddef    291e8b42    17c4d165   3e3bd6c0   d7687a49
  5a8f56f, masked        ac883f17    291e8b42    17c4d165   3e3bd6c0   7bf34070
  5a8f56f, longer paths  a7afddef    291e8b42    17c4d165   3e3bd6c0   e356aff3
  44ea1df, plain         7f1af14c    291e8b42    17c4d165   3e3bd6c0   9569f16e
  44ea1df, masked        7f1af14c    291e8b42    17c4d165   3e3bd6c0   9569f16e

Every database holds 34,021 components, 34,642 nets (34,644 with the two
supply nets) and 1,736 sg13g2_buf_16, and the same COMPONENTS and NETS
sections: the section figures 291e8b42 and 17c4d165 are those of the
second machine's database. The cells, their places and their nets are the
same; only the database ids of a few cells and nets differ, and with them
the order of the supply connections in SPECIALNETS. Against the plain
database of 5a8f56f, the masked one gives 10 cells and 10 nets other ids,
the one with longer paths 4 and 4; the cells are the macro clock pin and
leaf buffers that the clock tree hook makes, and the repair's wire and hold
buffers made after them (wire13990, wire13991 among them: the same cells
whose ids differed between runs 16 and 17, record r18_repeat).

The cause
=========

The clock tree hook (flow/post_cts.tcl) moves each SRAM clock pin and its
capture flip-flops onto new leaf buffers and then destroys the old leaves
that are left without loads, and the interpolator's port clock subtree
(flow/port_clocks.tcl) does the same. Both took the old leaves in the
order of `lsort -unique` on their handles. A handle is a string that holds
the object's address, so that order followed the heap layout of the run,
which depends on what the process allocated before: path strings of the
checkout and build folder, and code paths that the C library picks by CPU
features. The database gives the ids of destroyed objects to the next
objects made, so the order of the destroys decided which new buffer got
which id. Detailed routing repeats exactly from a given database, and two
databases that differed only in such ids routed differently (runs 16 and
17, record r18_repeat).

No other part of the step was found to depend on the machine: with the
destroys in name order the step gave one database under every condition
above, the masked CPU features included, so the code paths that the C and
math libraries pick by CPU features did not change it. The installed OpenROAD was not changed.

The fix, commit 44ea1df: both hooks destroy the old leaves in the order of
their names. It changes no cell, place or net of the step's result, only
the ids of the cells made after the destroys (the COMPONENTS and NETS
sections above are equal).

The count of endpoints under a timing exception
===============================================

Sign-off records how many endpoints each exception covers, and the base's
record holds that count exactly. It was 4,970 in runs 16 and 18 and 4,968
in run 17 and on the second machine. In run 16 the two extra endpoints
were the input of one antenna diode, ANTENNA_203, on the net into the D
input of u_fab_reset_seen.stage1, the first stage of the core's
synchronizer of the fabric reset flag: in shift mode, where the resets
bypass their synchronizers, rst_fab_n reaches that net through two gates,
and the diode's pin was covered once by the maximum delay from the reset
ports and once by their hold false path (record r17_checks).

Why the timer takes that pin as an endpoint: OpenSTA makes a path end of
every pin that has a timing check, is constrained, or has fanin but no
fanout. An antenna diode has no timing arc, so its pin has fanin from its
net and no fanout, and every diode's pin is an endpoint. Exceptions with a
clock or a -to list never cover it, since the diode has no capture clock;
the two reset exceptions are written only -from the reset ports, so they
cover every endpoint in the ports' fanout, a diode's pin included. A
diode that antenna repair puts on any net in the reset ports'
combinational fanout therefore adds to the count, and no other diode
does. The test tests/cases/reset_diode_endpoint.tcl shows it on the placed
database of this record (cd8ded0e), shift mode, slow corner:

::

  no diode                                     24,097 endpoints
  a diode on net11256 (into stage1/D)          24,098 endpoints; the diode's pin ends
                                               a path from rst_fab_n in group "path delay",
                                               required 20.00 ns, arrival 0.87 ns
  the same, its pin under set_disable_timing   24,098 endpoints, the same path

Disabling the diode's pin in the constraints leaves it an endpoint, so the
constraints cannot take diodes out of the count without narrowing the
reset exceptions, which this record does not do. The fix is in the
layout (commit e5bb414, flow/antenna_guard.tcl): before global routing,
and again in every closure and ECO round before legalization, the flow
puts a diode of its own beside each load of a net in the reset ports'
combinational fanout that lies more than 100 um from the net's driver.
These are the nets that antenna repair can find over the ratio; with
their far loads guarded, repair has no cause to put a diode on a reset
net, and the count follows the placement, which repeats, instead of the
repair's choices. Each closure and ECO round reports any diode of antenna
repair on a reset net (FLW-0993 and FLW-0994); tests/cases/reset_repair_diode.tcl
plants a diode named as repair names its own on the net into
u_fab_reset_seen.stage1 of run 19a's closed base, and the report then
finds it (0 without it, 1 with it). No exception is narrowed,
widened or removed; the guard's own diodes on reset nets are counted like
any other, so the count rises by them.

Diodes at SRAM inputs
=====================

The kit's antenna deck in its diode-only copy (`make antenna-strict`)
found two gates inside a prefetch macro, under A_DIN[7] and A_DIN[16], at
cumulative ratios of 204.0 and 208.4 against 200 on run 17's layouts
(record r17_checks); the nets had no diode, and the router's own check,
which takes the gate and metal areas of the macro's abstract, found them
within the rule. Commit e5bb414 gives such nets a diode from the flow
(flow/antenna_guard.tcl): before global routing, and again in every
closure and ECO round before legalization, each SRAM input pin whose net
reaches more than 60 um from the pin gets an sg13g2_antennanp in the row
beside the pin's edge, where the branch buffers of the macro inputs sit.
A pin's gate area in the macro's abstract is 0.20 um2, so a ratio of 200
takes about 190 um of 0.2 um wire, and the reach of 60 um leaves about a
factor of three for the routed length; the deck on run 19's layouts judges
the result (below). A net that already has a diode within 15 um of
the pin gets none, so a later round adds only what its repair has made.

Legalization in the ECO rounds
==============================

Each round locks the unchanged cells and legalizes the new and resized
ones. In the last round of run 17's revision legalization moved 29 new
cells more than 20 um from where the repair put them (up to 99 um, ECO
record e09), and 80.9 um on the second machine; no round follows the last
to mend them. Since commit e5bb414 every round reports the largest
displacement of each legalization pass (FLW-0995, and
eco_legalization.rpt beside the round's reports), and in the last round,
while a new cell other than an antenna diode lies more than 20 um from its
place, the round times the design again at the legal places, runs the
transition, setup and hold repair again, and legalizes again, up to two
more passes. An antenna diode is only reported, since its place changes no
timing. Commit ef8f1f5 lets a diode within 60 um of its pin count for the
guard of the section above: at 15 um, legalization had moved the guard's
diodes beside full SRAM pin edges by up to 50 um, and run 19's first
closure round, started at e5bb414 and stopped, added 121 diodes beside
pins that already had one.

Runs 19a and 19b
================

Run 19a is `make signoff SIGNOFF_RECORD=--record` in a clean checkout
(/work/r19a) with an empty build folder. Run 19b is `make final closure
eco` in a second clean checkout with an empty build folder, under a
machine difference: a longer checkout path and build folder
(/work/r19b_second_checkout_path), GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA
and `taskset -c 3-14` (12 CPUs). Both started at 01:09 at commit e5bb414.
At 03:01, in the first closure round, both were stopped and restarted at
c356ef9 (commits ef8f1f5 and c356ef9: the guard's 60 um bound, and the
legalization's handling of diodes); the base stages were kept, since the
first call of the guard, before global routing, finds no diode in the
database after the clock tree (0 antenna cells in 4_cts.odb), so its bound
changes nothing there, and the other changes act only in the closure and
ECO rounds. Make then merged the base's GDS and extracted it again;
6_final.odb was not rewritten.

::

  stage (database)               19a        19b
  base 3_place.odb               cd8ded0e   cd8ded0e
  base 4_cts.odb                 8df146bd   8df146bd
  base 5_1_grt.odb               b725771f   36542efe
  base 5_2_route.odb             1ccf3cc0   1ccf3cc0
  base 6_final.odb               473f4663   473f4663
  closed_1 6_final.odb           f8a49d95   f8a49d95
  closed 6_final.odb             4473188b   4473188b
  ECO eco_1 6_final.odb          37860ac5   37860ac5
  ECO eco_2 6_final.odb          e752f14f   e752f14f

The tree step's databases equal the five of 44ea1df in the table above
(8df146bd). The globally routed databases differ: written out as DEF,
their COMPONENTS and NETS sections, every cell's and net's id and
attributes, every route guide with its layer, box and flags, and the
congestion markers of global routing are equal between 19a, 19b and a
third build of the same flow files (stopped in detailed routing), but the
files differ from a point a few kilobytes after the table of instance
names on, and their sizes differ (33,993,637 and 33,993,709 bytes). What
those bytes hold was not found. Detailed routing from the two gave
byte-identical databases, and every later stage is byte-identical.

Guard diodes and legalization in the rounds:

::

  round       guard: SRAM inputs, reset loads   legalized  largest move            over 20 um
  closed_1    4, 24 (on 20 of 434 reset nets)   52         178.1 um (wire16243)    17 (13 new)
  closed      0, 9 (on 7 of 442)                20         18.2 um (a guard diode) 0
  eco_1       0, 10 (on 8 of 450)               368        366.8 um (a resized     42 (27 new)
                                                           flip-flop)
  eco_2       0, 12 (on 11 of 461)              418        394.2 um (a resized     148 (132 new)
                                                           flip-flop)

(the closure rounds and the ECO's first two rounds do not repair again
after legalization; the ECO's last round does). The ECO's first round
added 107 cells, resized 261 and moved 135 (0.69% of 35,293 added or
moved), its second added 283, resized 135 and moved 80 (1.02%); run 18's
second round had changed 0.72%. Antenna repair put no diode on a reset net
in any of these rounds (FLW-0994).

Sign-off of the base
====================

::

  19a, inside make signoff:  signoff run signoff/bvt.toml -j 8 --record
      SIGNOFF PASS bvt: 30 passed; not applicable: frozen, rebuilt, levels, record
  19b, at 46b20df, under the machine difference above:  signoff run signoff/bvt.toml -j 8
      SIGNOFF PASS bvt: 31 passed; not applicable: frozen, rebuilt, levels
      PASS  record       18 of 18 items passed

Commit 46b20df writes 19a's base figures into runs/signoff.csv. Setup
+0.024 ns at the slow corner (u_lookup.gen_bank[1].bank_request_y[1] to
background bank 1's A_MEN, the worst path of runs 16 to 18 as well), hold
+0.016 / +0.079 / +0.016 ns at the slow, typical and fast corners, clock
pin slew 54.6 ps at the typical corner, port skew 0.369 ns, static IR drop
0.183% on the worse rail, 80.5 mW on the workload (clock 30.1, macros
22.3), utilization 57.32% with 35,279 placed cells. Endpoints under a
timing exception: 5,326, against 4,970 in run 18. The rise of 356 is close
to twice the 179 diodes that the guard put on reset nets, each of whose
pins both reset exceptions can cover in shift mode; the count was not
broken down further.

The diode-only antenna deck (the copy that `make antenna-strict` makes,
run by hand with KLayout on 19a's GDS) gives:

::

  base 6_final.gds (before closure)   1 gate over the ratio
  closed 6_final.gds                  1 gate over the ratio

In both the gate is the input of hold16132 (sg13g2_dlygate4sd3_1) on
u_prefetch.offer_word[22], driven by a NAND3 and without a diode, at a
cumulative ratio of 200.016 (Metal1 to Metal4: 3.9, 56.2, 70.9 and 69.0).
No SRAM input gate is flagged, where run 17 had two at 204.0 and 208.4.

The ECO revision at b53440e
===========================

The first ECO rounds of 19a at 5dd37a7 left resized flip-flops up to
394.2 um from their clock leaves, and its ECO sign-off failed the clock
pin slew: 184.76 ps against 150 ps at u_project.req_addr[7], 2 of 4,788
pins, in both modes at the typical corner. Commit c025ca4 makes every ECO
round put a resized cell that legalization took more than 20 um back to
its size and place, and b53440e gives it back its orientation as well
(c025ca4 had put three flip-flops of flipped rows back unflipped, and the
stock report step stopped on the grid's connectivity, PSM-0069). The
closure rounds were rerun with both scripts and came out byte-identical
(closed 6_final.odb 4473188b).

::

  round   added  resized  moved  changed  reverted  largest move            over 20 um
  eco_1   107    247      121    0.65%    14        137.8 um (wire16335)    29 (27 new)
  eco_2   248    99       60     0.87%    28        324.7 um (wire16426)    120 (118 new)
  eco     191    5        2      0.54%    4         55.5 um, then 21.1 um   0 new, not a diode

The ECO databases of 19a and 19b were byte-identical (eco 6_final.odb
7113f13a). `make signoff SIGNOFF_RECORD=--record` in 19a at b53440e gave
SIGNOFF PASS on both revisions (base 30 checks, its figures unchanged; ECO
31 checks), and commit 426c3b3 records the ECO revision: setup +0.476 ns,
hold +0.047 ns, 1.93% of the cells changed, 5,392 endpoints under an
exception, 80.7 mW. In 19b the base's sign-off against that record passed
31 checks, and the project's own checks all passed there (four-state reset
check, scan shift test on both revisions, utilization 57.32% with 5.37%
hold buffers, clocks, views). The kit's extra DRC rules on 19a's closed
base found no marker (7,132 s).

Not run or not finished
=======================

19b's ECO sign-off against the record, `--release` on either revision,
the kit's extra DRC rules on the ECO GDS and the diode-only antenna deck
on the ECO GDS were started and did not finish before the session ended;
run 20 replaced run 19's layouts after an RTL change, so they were not
taken up again.
