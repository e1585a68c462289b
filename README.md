# Quandary-BVT

Quandary-BVT is the background vector tracker of a 1080p frame-rate
converter, built on IHP SG13G2 at 135 MHz. For every 16x16 block of a field it
confirms or ages a background vector, projects it into the next field, keeps
the two lowest-error candidates of each block in fourteen 256x32 two-port
SRAMs, and serves blended background vectors to the interpolator with a fixed
latency of six cycles. The previous field's candidates are read from the
memory fabric and the next field's are written to it, on a second,
asynchronous clock.

Two revisions are handed over. The base revision is the first stepping,
closed at the base limits. The ECO revision is the second stepping, the
routed base re-signed by a timing ECO at 60 ps hold uncertainty and 0.8 ns
maximum transition, with the clock tree, macros, pins and outline frozen.

![Layout of the closed base revision: macros hatched, registers coloured by unit](runs/layout.png)

The picture is drawn from the closed base database of run 25 by
scripts/layout_picture.py (`make picture`).

## Status at this commit

The RTL is that of fbbae59. It differs from release 1.0 in three rules of
the specification: me_ready stays low until the core sees a fabric reset
released, so the first field after it has tag 1 (sections 2.4 and 9.3),
the prefetch discards every frame that no later field can use (section
7), and every configuration packet that the ingress holds or accepts when
the core sees a fabric reset writes its register (section 9.3). Release
1.0 (commit d778123, run 17) holds the RTL before aa574ee and was signed
off on both revisions; it is superseded, and no tag exists in this
repository.

Run 25 is the layout of this RTL and of the flow at 80091e5, whose files
other than the records, notes, README and bench are those of this commit:
`make signoff SIGNOFF_RECORD=--record` of 80091e5, with a build folder
that started as a copy of run 24's up to the routed base (synthesis to
detailed routing of fbbae59, whose files for those stages are the same),
so that make ran the closure, both sign-off runs, the ECO revision, the
own checks and the views (record r25_clock_balance).
Both revisions are signed off: the base gives SIGNOFF PASS on 30 checks,
and on 31 with `--release` in a run of its own; the ECO revision gives
SIGNOFF PASS on 31 checks, and on 32 with `--release` in a run of its
own. Every own check of `make signoff` passed on both revisions, `make
views` wrote both revisions' views and their comparison passed, and `make
signoff` ended with every step passed. The kit's extra DRC rules passed on
the base and on the ECO revision (density not checked, macros as black
boxes), and the diode-only antenna deck found no gate over
the ratio on either revision. The figures below are run 25's.

Run 26 is `make signoff` of 35ae9ee from an empty build folder, in a clean
checkout. It wrote run 25's databases again byte for byte, both revisions
gave SIGNOFF PASS (31 and 32 checks, the record check holding them to run
25's figures in runs/signoff.csv), sign-off's gate-level runs passed with
the bench of 35ae9ee, and `make signoff` ended with every step passed
(record r26_rebuild). The `--release` runs, the extra DRC rules and the
antenna deck were not run again in run 26.

Run 24 laid out the same RTL with the flow of fbbae59: both revisions gave
SIGNOFF PASS, but the project's clock check failed on both, since clock
nets routed round the macro rows left seven interpolator port registers
0.25 ns late and one macro read port's capture registers 0.38 ns apart,
and twelve estimator port registers in the middle of the die were
clocked 0.18 ns early (record r24_port_clocks). The base's last closure
round now evens those arrivals out with buffers before the early clock
pins (eco/clock_balance.tcl).

No ECO script or metal patch of an earlier layout is kept outside the
flow: every ECO step is a round of eco/eco.tcl that `make signoff` runs.

## Targets and results

The base column is timed at the base limits and the ECO column at the ECO
limits. The sign-off figures are those that `signoff run --record` wrote
inside run 25's `make signoff` (runs/signoff.csv). Run 24's figures are in
its record.

| Target | Base limit | Base, run 25 | ECO limit | ECO revision, run 25 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks; with `--release` 31 | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks; with `--release` 32 |
| Setup, slow corner, 5% OCV, both modes | WNS >= 0 | +0.542 ns (interpolator port register to a background memory's enable) | WNS >= 0 | +0.563 ns (me_valid to the ingress buffer) |
| Hold, slow / typical / fast corner | WNS >= 0 at 40 ps | +0.057 / +0.064 / +0.019 ns | WNS >= 0 at 60 ps | +0.119 / +0.108 / +0.030 ns |
| Max transition | 1.2 ns, SRAM inputs 0.595 ns | 0 pins over; nearest its limit an SRAM input at 0.554 ns | 0.8 ns, SRAM inputs 0.595 ns | 0 pins over; worst 0.737 ns (u_prefetch.buffer_beat[196]/D) |
| Max capacitance, fanout | Liberty, 8 | 0 pins over | Liberty, 8 | 0 pins over |
| Clock pin slew, typical corner | 150 ps | 138.3 ps (u_lookup.gen_bank[2].bank_request_x[8]) | 150 ps | 136.4 ps (the same pin) |
| Port skew from the mean (sign-off) | 0.5 ns | 0.356 ns clk_core, 0.030 ns clk_fab | 0.5 ns | 0.392 ns clk_core, 0.043 ns clk_fab |
| Changed cells, (added + moved) / placed | not a target | not applicable | 3% | 2.32% (sign-off's count: 627 added, 217 moved, 429 resized) |
| Throughput, lookups, lookup latency | 2 cycles a block, 1 a cycle, 6 cycles | 2, 1, 6 | same | same RTL |
| Die area | 3,616,160 um2 | 2330 x 1552 um | frozen | same outline |
| Utilization, cells and macros over the core | 56% (53 to 59) | 57.41% (sign-off's cell area 639,620 um2); placed 53.8% | not a target | 57.82% (653,893 um2) |
| Static IR drop, each rail | 3% (36 mV) | VDD 0.124% (1.48 mV), VSS 0.128% (1.53 mV) | 3% | VDD 0.123% (1.48 mV), VSS 0.134% (1.61 mV) |
| Power, workload, typical corner | not a limit | 80.8 mW | not a limit | 81.1 mW |
| DRC (kit deck, main rules), LVS, antennas, routing, grid | clean | clean | clean | clean |
| DRC, the kit's extra rules | clean | clean (sign-off's drc with the extra rules, as `make drc-extra-rules` runs it) | clean | clean (the same on the ECO revision, as `make drc-extra-rules-eco` runs it) |
| Diode-only antenna deck (a report, no limit) | none | no gate over the ratio (`make antenna-strict`'s deck) | none | no gate over the ratio |
| Bench (12 runs), coverage | pass, 90% lines and branches | pass, 99.8% lines (1,416 of 1,419), 99.4% branches (467 of 470) with the bench of 35ae9ee (run 26; run 25's bench gave 466 of 470) | same | same RTL |
| Mutants caught, all and control | 85% and 70% | 29 of 30 and 18 of 20 (three survivors, argued in the verification notes) | same | same RTL |
| Equivalence, RTL match, crossings, gate-level runs | pass | pass | pass | pass; ports, pins, pin order, outline, clock tree and logic unchanged (frozen check) |
| Own checks: scan shift test, four-state reset check, floorplan, utilization, clocks, views | pass | pass: scan 9 chains (570 or 571, and 227), four-state check, placed 53.8%, closed 57.41% with 5.35% hold buffers, port-register spread 0.062 / 0.071 / 0.058 ns (estimator, interpolator, fabric; limits 0.148, 0.148, 0.150), macro read pins within 0.075 ns of their capture registers (limit 0.100) | pass | pass: scan 9 chains, the same lengths; port-register spread 0.069 / 0.080 / 0.067 ns; macro read pins within 0.082 ns; macros in the base's places (frozen-macro check); views alike in pins, outline and antenna pins |

The specification planned about 30,000 instances; synthesis gives 22,539
cells, 20,715 without buffers and ties (sign-off's size check), and
timing covers 25,615 endpoints, 5,216 of them under a timing exception
(ECO revision: 25,699 and 5,384).

## Open items

- The clock balance of the closure's last round (eco/clock_balance.tcl)
  can only delay a clock pin, so each group follows its latest register:
  in run 25 the interpolator's port registers arrive about 0.3 ns after
  the mean of the clk_core registers, set by one register
  (u_lookup.gen_bank[2].bank_request_x[8]) that lies 180 um from its
  leaf's other registers across a macro row. Sign-off's port skew of
  clk_core is 0.356 ns against 0.5 ns. Its windows (0.10 ns for an
  interface and 0.05 ns about a macro pin on sign-off's extraction, 0.13
  and 0.085 ns in the routed check) were chosen below the clock check's
  limits, not derived. The clock tree itself is not balanced better.
- The last closure and ECO round times its routed layout on its own
  extraction with the kit's nominal OpenRCX rules, which read 9 to 12%
  under sign-off's slow corner on run 20's nets, so it works 12% under
  the transition limit (eco/eco.tcl); that factor rests on three nets
  of run 20 and is an estimate. In the ECO revision's last round the
  check also times setup, and routes afresh a detoured net on a path
  under 0.1 ns; it does not repair setup otherwise, and the closure's
  last round does not time setup there (its base met setup at sign-off).
- Global routing of the ECO rounds sees the mouth of scatter bank 1's pin
  channel full (119 of 162 Metal3 tracks used, of which it counts 81 at
  the flow's adjustment of 0.5), and routes new nets from the macro
  column's left edge into that channel round the macros' far end: run
  21's net10691 at 1,936 um for pins 353 um apart, routed again in run
  22's last round the same way before the routed check routed it afresh
  (363 um). Nets of the first two ECO rounds that take such a detour and
  stay under the limits are not looked for.
- Why the first form of the fresh route (a new net, 6f22f73) stopped the
  last round with a segmentation fault in the detailed router's pin
  access was not found; the round now keeps the net (record
  r22_fresh_route).
- In the ECO's rounds before the last, legalization moves new cells far
  (run 21: up to 247.2 um in the second round); the next round repairs
  from their new places, and the last round times and repairs again until no new cell
  other than a diode lies more than 20 um from where the repair put it.
- Global routing of this placement ends with 81 overflows (4 on Metal2,
  18 on Metal3, 19 on Metal4, 40 on Metal5) in the channels between the
  macro rows, which the congestion map shows full, and 19 of the 1,759
  clock nets of run 24's first closure round were routed more than twice
  their half perimeter plus 60 um there. The flow lets global routing end
  with overflow and leaves out the stock repair and antenna repair of
  that stage; detailed routing cleared the overflow (0 violations), the
  repair after detailed routing and the closure rounds do that work, and
  the clock balance evens out the arrivals that the detours move. Clock
  nets kept to Metal3 to Metal5, or Metal4 and Metal5, detoured as much or
  more in scratch global routes (record r24_port_clocks). A change at the
  floorplan or the grid was not tried.
- Not run: a rebuild on a second machine; rebuilds were shown to repeat
  across machines for run 19 (records r18_repeat and r19_machines), not
  for the flow at this commit. Run 26 rebuilt run 25's databases from an
  empty folder at 35ae9ee once, on one machine.
- `make views-summary` reads only each timing model's arcs per clock
  (insertion, clock to output at the smallest load, largest setup and
  hold); the models were not loaded into a chip-level timer.
- make follows dates; scripts/content_dates.py gives each committed file
  the date at which the build first saw its content, and the flow steps
  list the hooks they read (Makefile, STEP_HOOKS_*). A build folder made
  before that script has no manifest, so its first run takes the files'
  dates as they are. The hook lists are kept by hand: a hook that a step
  reads and that is not listed changes nothing until its step is redone.
- The placed utilization band of continuous integration (50.3 to 55.0%)
  rests on the growth from placement to the closed base of run 19, so it
  is an estimate; runs 24 and 25 placed at 53.8% and run 25 closed at
  57.41%, and `make signoff` holds the closed base to the target itself.
- Interface 2.3 states the throughput exceptions that the design keeps:
  at W = 3 the estimator is held back for up to six cycles in all in a
  field, fields with their previous field need W x (H - 3) >= 21 blocks,
  and the first two fields after a size change can be held back while the
  field before drains and unused frames leave fab_rd.
- The abstracts give each pin's gate and diffusion areas but no partial
  metal area for the block's own wire to the pin.
- The bench's known weaknesses and the three surviving mutants are listed
  in the verification notes (sections 1 and 2).

## Runs

The run table and a record of every run that decided something are in
[runs/index.rst](runs/index.rst), run 26 in runs/r26_rebuild.rst, run 25
in runs/r25_clock_balance.rst,
run 24 in runs/r24_port_clocks.rst, run 23 in runs/r23_config_flush.rst
and run 22 in runs/r22_fresh_route.rst. The base is closed by a closure
stage on the routed database (`make closure`): the ECO script's repair
with the base constraints, on sign-off's extraction, in two rounds (run
12 and 13 records), the last of which first evens out the clock arrivals
of each interface's port registers and each macro read port's capture
registers (run 25 record), and at its end extracts its own routed layout
and buffers or routes again each net that it finds near the transition
limit (run 21 record). The interpolator's port-register subtree is in the
run 15 record. The ECO revision's rounds are in the ECO records e01 to
e09 and the run 21 and 22 records. Runs 18 and 19 made a rebuild repeat
across machines (records r18_repeat and r19_machines).

## Hand-off

`make views` writes both revisions' views under build/views/base/ and
build/views/eco/, from the closed base (flow variant `closed`) and from the
ECO revision. None is committed.

| File | Content |
|---|---|
| bvt.gds | layout |
| bvt.lef | abstract: outline, pins with their antenna areas, obstructions |
| bvt.v | final netlist |
| bvt_slow.lib, bvt_typ.lib, bvt_fast.lib | timing model per corner, each written in a session with that corner alone, from the constraints without the driving cell |
| bvt_slow.spef, bvt_typ.spef, bvt_fast.spef | sign-off's extraction per corner |
| bvt_func.sdc, bvt_shift.sdc | constraints per mode |
| bvt_pins.csv | each pin's edge, order, layer and position |

`make views-compare` holds the two revisions to one pin order file and to
LEF abstracts equal in size and pins. The integration notes are in
[doc/integration.rst](doc/integration.rst).

## Documents

The specification is in [doc/spec.rst](doc/spec.rst), the ports and
protocols in [doc/interface.rst](doc/interface.rst), and the review findings
with the test or run that covers each in
[doc/design_review.rst](doc/design_review.rst). The bench runs, mutant
results and the limits of the project's own checks are in
[doc/verification.rst](doc/verification.rst).

## Building and testing

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog and KLayout, and the IHP SG13G2 kit under
`$PDK_ROOT/ihp-sg13g2`. The test command is `.ci/run`, which runs `make ci`.

| Target | What it does |
|---|---|
| `make bench` | lock, design and the twelve bench runs |
| `make mutants` | mutants and coverage |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make ci-flow` | synthesis through placement and the floorplan check (placed utilization 50.3 to 55.0%, keep-outs, pins, macros, routing layers, scan chains) and the macro driver check |
| `make early` | `signoff run --early` on the placed database |
| `make route`, `make final` | routing, fill and GDS of the flow |
| `make closure` | the base's closure stage on the routed database (flow variant `closed`) |
| `make eco`, `make eco-signoff` | the ECO revision from the closed base, and its sign-off |
| `make eco-measure-base`, `make eco-measure` | what the ECO limits leave to repair, per mode and corner |
| `make scan-sim` | shift test of every scan chain on the netlist |
| `make check-utilization`, `make check-clocks`, `make check-macro-drivers`, `make check-macros` | utilization and hold-buffer share, clock skew, macro input drivers, frozen macros |
| `make drc-extra-rules`, `make drc-extra-rules-eco` | sign-off's DRC with the kit's extra rules, on the closed base and on the ECO revision |
| `make antenna-strict` | a stricter copy of the kit's antenna deck (diodes only as protection) on both revisions' GDS, with a list of the gates over the ratio |
| `make views` | both revisions' views and their comparison |
| `make views-summary` | each timing model's insertion, clock to output, setup and hold per clock (build/views/summary.txt) |
| `make signoff` | from a clean checkout: base, closure, ECO, both sign-off runs, own checks, views (not the extra DRC rules or the stricter antenna deck); with `SIGNOFF_RECORD=--record` both sign-off runs write runs/signoff.csv |
| `make ci` | what CI runs |

Each own check has a `-bad` target that shows it failing on a planted fault.
