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

The picture is drawn from the closed base database of run 21 by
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

The layout of this RTL is not made yet, so this commit is not signed off.
Run 22 is the layout of the RTL of aa574ee, which lacks only the last of
the three rules (rtl/bvt_ingress.sv): run 20's synthesis, placement, clock
tree and routing (files of a6885db), run 21's closure and first two ECO
rounds, and the ECO's last round run again with eff0b47's eco/eco.tcl,
which routes afresh a net that it routes again and times setup in its
routed check. Its results come from the files of eff0b47, and both
sign-off runs inside its `make signoff SIGNOFF_RECORD=--record` wrote
runs/signoff.csv. Both of its revisions are signed off: the base gives
SIGNOFF PASS on 30 checks, and on 31 with `--release` in a run of its
own; the ECO revision gives SIGNOFF PASS on 31 checks, and on 32 with
`--release` in a run of its own. Every own check of run 22's `make
signoff` passed on both revisions, `make views` wrote both revisions'
views and their comparison passed, and `make signoff` ended with every
step passed. The figures below are run 22's.

Run 23 laid out the RTL of cd11e32, which wrote a packet accepted at the
flush's edge straight from me_data: its base gives SIGNOFF PASS on 30
checks, but the project's clock check failed it, since that path made
seven configuration register bits estimator port registers (spread 0.204
ns against 0.148 ns). The RTL of fbbae59 writes that packet a cycle later
from the ingress's buffer, and run 24, `make signoff` of this commit
from a clean build folder, had not finished at this commit (record
r23_config_flush).

## Targets and results

The base column is timed at the base limits and the ECO column at the ECO
limits. The sign-off figures are those that `signoff run --record` wrote
inside run 22's `make signoff`; the base is run 21's database, and its
figures repeat run 21's. Run 23's base figures are in its record.

| Target | Base limit | Base, run 22 | ECO limit | ECO revision, run 22 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks; with `--release` 31 | SIGNOFF PASS | **SIGNOFF PASS**, 31 checks; with `--release` 32 |
| Setup, slow corner, 5% OCV, both modes | WNS >= 0 | +0.032 ns (me_valid to the ingress buffer) | WNS >= 0 | +0.124 ns (me_valid to the ingress buffer) |
| Hold, slow / typical / fast corner | WNS >= 0 at 40 ps | +0.116 / +0.076 / +0.036 ns | WNS >= 0 at 60 ps | +0.102 / +0.083 / +0.026 ns |
| Max transition | 1.2 ns, SRAM inputs 0.595 ns | 0 pins over; nearest its limit an SRAM input at 0.500 ns | 0.8 ns, SRAM inputs 0.595 ns | 0 pins over; worst 0.757 ns (ANTENNA_501/A) |
| Max capacitance, fanout | Liberty, 8 | 0 pins over | Liberty, 8 | 0 pins over |
| Clock pin slew, typical corner | 150 ps | 56.9 ps | 150 ps | 57.2 ps |
| Port skew from the mean (sign-off) | 0.5 ns | 0.454 ns clk_core, 0.041 ns clk_fab | 0.5 ns | 0.426 ns clk_core, 0.042 ns clk_fab |
| Changed cells, (added + moved) / placed | not a target | not applicable | 3% | 2.13% (sign-off's count: 587 added, 184 moved, 387 resized) |
| Throughput, lookups, lookup latency | 2 cycles a block, 1 a cycle, 6 cycles | 2, 1, 6 | same | same RTL |
| Die area | 3,616,160 um2 | 2330 x 1552 um | frozen | same outline |
| Utilization, cells and macros over the core | 56% (53 to 59) | 57.29% (sign-off's cell area 635,602 um2); placed 53.7% | not a target | not measured |
| Static IR drop, each rail | 3% (36 mV) | VDD 0.097% (1.16 mV), VSS 0.152% (1.82 mV) | 3% | VDD 0.097% (1.16 mV), VSS 0.153% (1.83 mV) |
| Power, workload, typical corner | not a limit | 80.4 mW | not a limit | 81.1 mW |
| DRC (kit deck, main rules), LVS, antennas, routing, grid | clean | clean | clean | clean |
| DRC, the kit's extra rules | clean | clean (`make drc-extra-rules` on run 21, the same GDS) | clean | clean (`make drc-extra-rules-eco`) |
| Diode-only antenna deck (a report, no limit) | none | 2 gates over the ratio, both at 200.3 against 200 (`make antenna-strict`) | none | the same 2 gates at 200.3 |
| Bench (11 runs), coverage | pass, 90% lines and branches | pass, 99.8% lines (1,418 of 1,421), 99.2% branches (468 of 472) | same | same RTL |
| Mutants caught, all and control | 85% and 70% | 29 of 30 and 18 of 20 (three survivors, argued in the verification notes) | same | same RTL |
| Equivalence, RTL match, crossings, gate-level runs | pass | pass | pass | pass; ports, pins, pin order, outline, clock tree and logic unchanged (frozen check) |
| Own checks: scan shift test, four-state reset check, floorplan, utilization, clocks, views | pass | pass: scan 9 chains (570 to 571, and 227), four-state check, placed 53.7%, closed 57.29% with 4.94% hold buffers (1,925 cells), port-register spread 0.121 / 0.044 / 0.064 ns (estimator, interpolator, fabric; limits 0.148, 0.148, 0.150), macro clock pins within 0.084 ns of their registers (limit 0.100) | pass | pass: scan 9 chains, the same lengths; port-register spread 0.127 / 0.045 / 0.064 ns; macro clock pins within 0.081 ns of their registers; macros in the base's places (frozen-macro check) |

The specification planned about 30,000 instances; synthesis gives 22,373
cells, 20,561 without buffers and ties (sign-off's size check), and
timing covers 25,594 endpoints, 5,184 of them under a timing exception.

## Open items

- The layout of the RTL at this commit is not made: run 24 (`make signoff
  SIGNOFF_RECORD=--record` of fbbae59 from a clean build folder) had not
  finished, so this commit is not signed off. runs/signoff.csv holds run
  23's base figures and run 22's ECO figures; run 24 with the record
  replaces both. Run 22 signs off both revisions of the RTL of aa574ee.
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
- Global routing of this placement ends with 18 one-track overflows at
  both ends of scatter bank 1's pin channel, under the supply stripes'
  via stacks. The flow lets global routing end with overflow and leaves
  out the stock repair and antenna repair of that stage; detailed routing
  cleared the overflow (0 violations), and the repair after detailed
  routing and the closure rounds do that work. A change at the floorplan
  or the grid was not tried.
- Not run on run 22: a rebuild on a second machine; rebuilds were shown
  to repeat across machines for run 19 (records r18_repeat and
  r19_machines), not for the flow at this commit. The kit's extra DRC
  rules on the base were run on run 21, whose base GDS run 22 keeps. The
  closure and the ECO's first two rounds were kept from run 21, with the
  make steps before the ECO's last round given new dates by hand; the
  closure's last round, run again at eff0b47 in a scratch folder, wrote
  the same database (record r22_fresh_route).
- The Liberty models that `make views` writes were not read for the
  integration notes' figures.
- make follows dates; scripts/content_dates.py gives each committed file
  the date at which the build first saw its content, and the flow steps
  list the hooks they read (Makefile, STEP_HOOKS_*). A build folder made
  before that script has no manifest, so its first run takes the files'
  dates as they are. The hook lists are kept by hand: a hook that a step
  reads and that is not listed changes nothing until its step is redone.
- The placed utilization band of continuous integration (50.3 to 55.0%)
  rests on the growth from placement to the closed base of run 19, so it
  is an estimate; run 21 placed at 53.7% and closed at 57.29%, and
  `make signoff` holds the closed base to the target itself.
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
[runs/index.rst](runs/index.rst), run 23 in runs/r23_config_flush.rst,
run 22 in runs/r22_fresh_route.rst,
run 21 in runs/r21_routed_check.rst and run 20 in runs/r20_rtl_mend.rst. The base is closed by a closure stage on
the routed database (`make closure`): the ECO script's repair with the
base constraints, on sign-off's extraction, in two rounds (run 12 and 13
records), the last of which extracts its own routed layout and buffers or
routes again each net that it finds near the transition limit (run 21
record). The interpolator's port-register subtree is in the run 15
record. The ECO revision's rounds are in the ECO records e01 to e09 and
the run 21 and 22 records; run 22's record says why a net routed again
kept its detour and how the last round now routes such a net afresh. Runs 18 and 19 made a rebuild repeat across machines
(records r18_repeat and r19_machines).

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
| `make signoff` | from a clean checkout: base, closure, ECO, both sign-off runs, own checks, views (not the extra DRC rules or the stricter antenna deck); with `SIGNOFF_RECORD=--record` both sign-off runs write runs/signoff.csv |
| `make ci` | what CI runs |

Each own check has a `-bad` target that shows it failing on a planted fault.
