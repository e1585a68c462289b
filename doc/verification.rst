.. ----------------------------------------------------------------------------
.. verification.rst
.. Bench runs, mutant results and known weaknesses
.. ----------------------------------------------------------------------------

============================
Quandary-BVT Verification
============================

1 Bench
=======

The self-checking testbench (tb/bvt_tb.sv with the reference model
tb/bvt_model.sv) checks every fab_wr beat against the model, every lookup
response exactly six edges after its request, the output values in reset
and the reset rules at every port. Header tags are compared exactly, so the
first field after power-up or a fabric reset must carry tag 1.

The fabric model numbers every stored beat by the field of its frame. Once a
field's header has left on fab_wr, a beat of any older frame than the one
that this field may use can serve no field, and fab_rd_ready must take it
within 8 clk_fab edges. The number of frames held in the fabric is printed
but not bounded, because a large frame that is being discarded holds the
smaller frames behind it (four frames in test=sizes).

The runs are listed below.

===================== ===========================================================
Run                   Content
===================== ===========================================================
test=workload         three 120 x 68 fields back to back, a block every two cycles,
                      a lookup every cycle, the fabric always ready; prints the
                      throughput and latency figures and is the power workload
test=stalls (2)       small random fields and configurations, random stalls on all
                      three streams
test=reset_core       core resets alone in mid-traffic at both release phases,
                      then one with every stream idle, then two with fab_wr
                      held off on a beat of an open frame (section 1.3)
test=reset_fab        the same for the fabric reset, then a reset of 700 to 2,500
                      cycles at a random phase with fields offered throughout
                      it, whose tags start at 1 after the release
test=reset_fab_config 105 fabric resets with configuration packets in flight, an
                      FG_HIGH or HEIGHT write behind the null blocks of a short
                      row, an FG_HIGH or WIDTH write behind a block, and two
                      writes back to back, each at falls of rst_fab_n spread over
                      the edges at which the core can see it (section 1.2)
test=slots            gaps of 0 to 3 cycles, configuration between blocks, a stale
                      forwarding register, the last insertion write of a row
                      against the drain's first read of it
test=markers          dropped blocks, early and late SOF, over-long and short rows,
                      the right previous frame after a cut field
test=sizes            size and PREVIOUS changes, bottom rows, 60 x 34 fields with
                      fab_wr held off, four fields without previous field
test=full_rate        24 x 12 fields at a block every two cycles that use their
                      previous field after one without it (PREVIOUS 0, an early
                      close, a size change), two fields without it after one
                      with it, two idle cycles in a field without it, beats
                      returned 2 to 12 cycles after they were written, a lookup
                      every cycle, and no block held back
test=edges            every edge and corner of the lookup, fields from 2 x 2
test=limits           extreme vectors and errors, ageing to the limit, the second
                      candidate winning, register limits
===================== ===========================================================

1.1 Lookup window
-----------------

The bench places every window move at the edge that the specification's
section 8.3 gives from the acceptance edges at me_* (the early schedule),
and keeps a late schedule in which every edge that samples me_ready low
delays the moves from the edge before it on. Both carry the later write
edge of a field with its previous field from take to take into the fields
after it, and in the late schedule an edge counted as a wait is not an idle
cycle of the update. While the two schedules agree, a lookup has exactly one
answer. Where they differ, a lookup sampled from the early edge to the edge
before the late one may give the answer of either window, as the interface
specification's section 3 allows, and the bench counts it as
window-dependent. Most random lookups sampled at the edge of a move fall
across the top or bottom row of the moving window.

The rule is seen to fail as follows. Shifting it by one edge either way
fails test=workload. Dropping the later edge after a field with its
previous field fails test=full_rate in field C, keeping it past two idle
cycles fails in field G, and ending it at the next SOF fails in field M.

The responses of the bench run at commit 35ae9ee (``make bench``, all
twelve runs passing, RTL of fbbae59) are listed below.

===================== ========= ================
Run                   Checked   Window-dependent
===================== ========= ================
test=workload         50,022    0
test=stalls seed 1    16,218    32
test=stalls seed 2    15,122    35
test=reset_core       9,890     0
test=reset_fab        10,273    8
test=reset_fab_config 44,518    122
test=slots            4,818     2
test=markers          2,070     66
test=sizes            14,335    0
test=full_rate        7,332     0
test=edges            10,010    0
test=limits           2,466     3
===================== ========= ================

The other eleven runs give the same figures as at commit 57ff939 and on
the RTL of cd11e32. The figure of test=reset_core grew from 7,548 with the
two stalled core resets of section 1.3.

1.2 Configuration through a fabric reset
----------------------------------------

A fabric reset alone keeps the configuration registers, and every
configuration packet that the block accepts before the core sees the reset,
or that is still in the ingress then, writes its register in the order
taken (specification 9.3). In test=reset_fab_config each episode first
writes FG_HIGH 100, BG_LOW 126, WIDTH 24, HEIGHT 4 and PREVIOUS 0, with
BG_LOW 0 in the pair kind, WIDTH 40 and HEIGHT 6 where its packets write
them, and FG_HIGH 10 where they write only sizes. It then sends the packets
of its kind from a known edge and lets rst_fab_n fall at a set offset from
the edge planned for the last packet. The reset stays low for 34 to 60
cycles and rises in mid-cycle. Two 24 x 4 fields follow the release, every
block at foreground error 80 with a candidate of error 0 to 20, so they are
confirmed and framed as 24 x 4 only when every write of the episode is in
force. The kinds are listed below.

============== ============================================ ======================================== ========
Kind           Packets                                      Fall of rst_fab_n                        Episodes
============== ============================================ ======================================== ========
short row      SOF block (0, 0), block (0, 1) with EOR,     0.15 to 35.85 cycles after the last      20
               then FG_HIGH 10 or HEIGHT 4                  packet, while null blocks are inserted
behind a block SOF block (0, 0), block (0, 1), then         3.9 cycles before the last packet's edge 34
               FG_HIGH 10 or WIDTH 24                       to 1.7 after, in steps of 0.35
pair           FG_HIGH 10, BG_LOW 30                        as above                                 17
repeat         FG_HIGH 127, FG_HIGH 10                      as above                                 17
size           WIDTH 24, HEIGHT 4                           as above                                 17
============== ============================================ ======================================== ========

The core lowers me_ready at the edge at which it sees the reset, so in the
pair, repeat and size episodes the last packet taken before me_ready falls
is the one accepted at that edge. Each episode prints its fall, the edge of
the last packet taken and the edge after which me_ready is low. The
earliest falls leave the last packet to be taken after the release, ahead
of the fields, and an SOF block taken after the fall opens no field, in the
model as in the design.

Beside the frame and lookup comparison, the bench checks at fab_wr that
block (0, 0) of the first frame after each release holds the candidate of
block (0, 0) at age 0, worked out without the model. Vectors in these
fields lie from 0 to 63 quarter-pel in both components, so no other block
projects into block (0, 0), and its candidate error is at least 1, so that
BG_LOW 0 cannot confirm it.

On the RTL before cd11e32 the run fails in its first episode, with a lookup
that finds no background in the first field after the release, then at the
check of block (0, 0). Run one episode at a time from power-up, in a
temporary copy of the test, that RTL lost the write in all 20 short-row
episodes and in the six behind-a-block episodes in which the core saw the
reset at the edge of the last packet (falls 2.85 to 2.15 cycles before it),
at either slot phase. It kept the write in the other 79 episodes, the pair,
repeat and size episodes included, and the RTL of cd11e32 passed all 105.
The RTL of fbbae59, which writes a packet accepted at the flush's edge a
cycle later, passes the whole run; its episodes were not run one at a
time.

1.3 Core reset with fab_wr held off
-----------------------------------

A side that sees its peer's crossing-reset flag rise keeps its own flag
until its port is idle, and the egress fabric side must send the beat that
it offers and then a close beat for the open frame (specification 9.3 and
9.4). In the earlier episodes of test=reset_core the waiting fab_wr beat is
released seven clk_fab cycles after the hold begins, about three after
rst_core_n falls and inside the fabric side's 16-cycle hold, so those
episodes pass with a flag that clears too early.

The run therefore ends with two more core resets. Each holds fab_wr_ready
low until fab_wr offers a beat that does not end its frame, then lets
rst_core_n fall. The fabric takes the beat 30 clk_fab cycles after the fall
(episode 0, still in the reset) or 40 clk_fab cycles after the release
(episode 1). The bench then requires that the first beat after the hold
leaves the frame open and that the next one is a close beat. Both episodes
pass on the RTL of fbbae59, with fab_wr_ready low until 30 and 80 clk_fab
edges after the fall.

The results of ``make bench`` in a copy of commit 35ae9ee with each case of
tests/cases applied are listed below.

================================ ============================================= ===================================
Case                             Change                                        test=reset_core
================================ ============================================= ===================================
none                             none                                          pass
crossing_release_port_idle.patch the crossing-reset flag clears whenever its   fail in episode 0, the next field's
                                 port is idle, or after the hold with the port header after the waiting beat
                                 busy (rtl/bvt_crossing_reset.sv, line 53)
stalled_reset_no_beat.patch      the stalled resets come while fab_wr offers   fail in episode 0, the first beat
                                 no beat                                       after the hold ends the frame
================================ ============================================= ===================================

In a temporary copy of the bench that ran the two stalled resets alone
from power-up, each episode failed on its own with the RTL fault. The other
eleven runs and the earlier episodes of test=reset_core pass with it. The
faulty flag clears at once where the port is idle, and after the 16-cycle
hold even with the port busy. Only the egress fabric side's port can stay
busy for long, through a waiting fab_wr beat or an open frame. On the other
three sides the fault only shortens the hold. Their transfers still wait
while they see the peer's flag, which the peer's own reset of at least 32
cycles keeps set. In the core the shorter flush lets the scatter clear
start sooner, so me_ready rises 16 clk_core edges earlier after each reset
(487 instead of 503 edges after the first core release of test=reset_core,
measured with a temporary monitor of me_ready). The specification fixes no
such time beyond the 480 cycles after a core reset, which both meet.

2 Mutants
=========

The figures below come from ``make mutants`` (``signoff run
signoff/bvt.toml --only mutants,coverage -j 4``) with the twelve runs of
section 1, on the RTL of fbbae59 (commit 35ae9ee).

=================== ======== ==================================================
Draw                Caught   Other
=================== ======== ==================================================
all modules         29 of 30 one proved equivalent, four set aside by rule as
                             idle RAM pins or scan mode, one survivor
control logic       18 of 20 two survivors
=================== ======== ==================================================

The same run covers 99.8% of the lines (1,416 of 1,419) and 99.4% of the
branches (467 of 470). At commit 39a52ea, before the stalled core resets of
section 1.3, it gave the same mutant figures and 466 of 470 branches. The
draw holds no mutant of the crossing-reset release, and the fault of section
1.3 was run as a case of its own. On the RTL of cd11e32 the figures were 29
of 30 and 18 of 20 with the same survivors, and 99.8% of 1,414 lines and
99.1% of 468 branches. Mutant 14, the lower width limit stuck true in one of the ingress's
configuration write paths, gives width 2 only to a WIDTH packet in flight at
a fabric reset, and only the size writes of test=reset_fab_config catch it.
At commit 57ff939, on the RTL of aa574ee, the eleven runs then present
caught 29 of 30 and 18 of 20 with the same three survivors (mutant 30 was
numbered 27), and covered 99.8% of 1,421 lines and 99.2% of 472 branches.
No test catches the three survivors, for the reasons below.

* Mutant 30, the field height register of the update unit without reset.
  After a core reset the window is empty and the lookup answers nothing
  until a write of the next field lands, and that field's SOF block loads
  the register first. The project unit reads the height only from that SOF
  on. The prefetch compares every header with the field's tag, width and
  height at every edge, but after a core reset the width register holds 0,
  which no header carries. A fabric reset leaves the register alone in both
  designs. No input sequence shows the difference.
* Mutant 92, the egress header flag with its check of bits 41:32 stuck true.
  A word whose low ten bits are 10'h3FF is then taken for a header. Every
  entry that the block writes has an error of at most 126, or is the empty
  word with age 0, because ageing empties a propagated candidate of error
  127 and confirmation takes only errors up to 126. A close beat ends in
  10'h3F8. No input sequence, legal or not, gives such a word in a block
  beat.
* Mutant 95, the row and close events of the project unit advancing at every
  edge instead of every even edge. They then reach the drain two edges
  sooner. The drain's first read of a completed row follows the request of
  the row's last insertion by at least seven edges (an event register, two
  slots, the descriptor and head registers and a decision at an odd edge),
  so it reads at the fourth edge after that insertion write has landed, and
  with the mutant at the second. Beats keep their content and order, and
  only their timing and the ring releases move two cycles earlier, which
  the specification leaves free.

3 Own checks
============

3.1 Scan shift test
-------------------

The scan shift test (scripts/run_scan_sim.sh with tests/scan/bvt_scan_tb.sv)
runs a routed netlist in Verilator. Every chain is traced from its scan_out
back through buffers to a scan_in port, and gets a pattern of its own, twice
the longest chain, seeded by its number. The eight clk_core chains shift
with clk_fab held low, then chain 8 shifts with clk_core held low. The test
fails when a chain's trace ends anywhere but its own scan_in, when its own
pattern does not reach its own scan_out after exactly its traced length,
when an output of the held domain moves, or when a scan flip-flop lies on no
chain.

The results on the closed base database of run 13 are listed below. The
ECO revisions of runs 13 and 14 and the closed base of run 15 passed the
same test with the same lengths. The planted faults were not run again on
run 15.

=========================================== ==============================================
Case                                        Result
=========================================== ==============================================
run 13 as built                             pass, lengths 570 to 571 and 227
link opened halfway along chain 3           fail, chain 3 traced to 286 flip-flops
last links of chains 7 and 8 swapped        fail, both traces open, own patterns lost
last links of chains 2 and 5 swapped        fail, each output carries the other's pattern
chains 7 and 8 swapped at both ends         fail on both, own patterns never reach their
                                            outputs
=========================================== ==============================================

The first case is part of ``make signoff``, the second ``make
scan-sim-bad``, and the three swaps, made by tests/cases/scan_swapped_tails.tcl
in copies of the database, are ``make scan-sim-swapped``, each with
SCAN_DATABASE naming the closed base database.

3.2 Other checks
----------------

The four-state reset check (scripts/run_xcheck.sh) runs the RTL mapped to
generic gates in Icarus and is seen to fail when the slot phase register
loses its reset. The floorplan, utilization and clock checks under scripts/
each have a `-bad` make target that plants a fault. In continuous
integration the floorplan check holds the placed database to the placed
utilization band of 50.3 to 55.0% (specification section 10.7), and
``make check-floorplan-bad`` adds 4,000 delay cells to the placed database
of run 20, which takes it to 55.6% and fails the check. The comparison of the
two revisions' views (scripts/compare_views.tcl) holds them to one pin
order, to abstracts equal in size and pins, and to antenna areas on the
same pins; ``make views-compare-bad`` shows it failing on a pin moved by
0.84 um and on an abstract whose pin me_valid lost its antenna areas (run
record "Run 17: checks on its databases after release 1.0").
