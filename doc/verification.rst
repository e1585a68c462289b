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
response exactly six edges after its request, and the reset rules at every
port. Its runs are listed below.

=================== ===========================================================
Run                 Content
=================== ===========================================================
test=workload       three 120 x 68 fields back to back, a block every two cycles,
                    a lookup every cycle, the fabric always ready; prints the
                    throughput and latency figures and is the power workload
test=stalls (2)     small random fields and configurations, random stalls on all
                    three streams
test=reset_core     core resets alone in mid-traffic at both release phases
test=reset_fab      the same for the fabric reset
test=slots          gaps of 0 to 3 cycles, configuration between blocks, a stale
                    forwarding register
test=markers        dropped blocks, early and late SOF, over-long and short rows,
                    the right previous frame after a cut field
test=sizes          size and PREVIOUS changes, bottom rows, 60 x 34 fields with
                    fab_wr held off
test=edges          every edge and corner of the lookup, fields from 2 x 2
test=limits         extreme vectors and errors, ageing to the limit, the second
                    candidate winning, register limits
=================== ===========================================================

The lookup window moves a few edges after a block is accepted, and the
specification does not fix that latency. The bench therefore accepts either
of two answers for a lookup whose rows change window membership within 3 to
12 edges of progress; 162 of the workload's 49,848 responses fell in that
range, and the rest were checked exactly.

2 Mutants
=========

The first draw left five survivors. Three are now caught: a fabric-side
transfer during the core's crossing reset (test=reset_core), a stuck bit of
the second prefetched candidate (test=limits) and a prefetch that leaves its
stream state late (test=workload, which now fails on any pause of the
estimator). Two have no test, for the reasons below.

* The egress header flag with its check of bits 41:32 stuck true. A FIFO
  word whose low ten bits are 10'h3FF is a header, because no entry has
  error 127 with age 7 and a close beat ends in 10'h3F8. No legal input
  sequence shows the difference at a port.
* Row and close events of the project one slot earlier. The drain then reads
  a complete row two cycles sooner, after its last write has landed. Beats
  keep their content and order, and only their timing moves, which the
  specification leaves free.

3 Own checks
============

The four-state reset check (scripts/run_xcheck.sh) runs the RTL mapped to
generic gates in Icarus and is seen to fail when the slot phase register
loses its reset. The scan shift test (scripts/run_scan_sim.sh) runs the
final netlist in Verilator and fails on an opened scan link. The floorplan,
utilization and clock checks under scripts/ each have a `-bad` make target
that plants a fault. The scan test does not check which clock a chain uses,
and two chains that swapped tails would pass it.
