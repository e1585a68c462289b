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

The picture is drawn from the closed base database of run 17 by
scripts/layout_picture.py (`make picture`).

## Targets and results

Every figure below comes from run 17, `make signoff` in a clean checkout
with an empty build folder, which built the base, its closure stage and
the ECO revision, ran both sign-off configurations, the project's own
checks and the views. Its results were all made from the files of commit
cf38196; the run began at e6ca6d3 and was resumed at cf38196 after the
closure stage stopped on an antenna repair, as runs/r17_release.rst
describes. The base column is timed at the base limits and the ECO column
at the ECO limits. The sign-off figures of both revisions are those that
`signoff run --record` wrote into runs/signoff.csv from run 17's
databases at the release, and the verdicts are those of `signoff run
--release` on them. Release 1.0 is commit d778123, tagged v1.0, which adds
that record and these documents to cf38196. Of the commits after it,
b6b1772 gives each pin of the views' abstracts its antenna areas, a5aa3fb
adds make targets for further checks of the layouts, and 5838a40 changes
how both revisions are built (the clock tree step and every repair run at
one thread), so that a rebuild repeats its layout; the section "Since
release 1.0: repeatable rebuilds (run 18)" below gives what that changed,
and runs/signoff.csv now holds run 18's record where that section says.

| Target | Base limit | Base, run 17 | ECO limit | ECO revision, run 17 |
|---|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | **SIGNOFF PASS** (`--release`: 31 checks) | SIGNOFF PASS | **SIGNOFF PASS** (`--release`: 32 checks) |
| Setup, slow corner, 5% OCV, both modes | WNS >= 0 | +0.048 ns | WNS >= 0 | +0.061 ns |
| Hold, slow / typical / fast corner | WNS >= 0 at 40 ps | +0.007 / +0.087 / +0.013 ns | WNS >= 0 at 60 ps | +0.161 / +0.095 / +0.049 ns |
| Max transition | 1.2 ns, SRAM inputs 0.595 ns | 0 pins over | 0.8 ns, SRAM inputs 0.595 ns | 0 pins over; worst 0.773 ns |
| Max capacitance, fanout | Liberty, 8 | 0 pins over | Liberty, 8 | 0 pins over |
| Clock pin slew, typical corner | 150 ps | 57.2 ps | 150 ps | 52.6 ps |
| Port skew from the mean (sign-off) | 0.5 ns | 0.337 ns clk_core, 0.047 ns clk_fab | 0.5 ns | 0.342 ns clk_core, 0.047 ns clk_fab |
| Port-register spread (own check) | 2% of the period | interpolator 57 ps, estimator 65 ps, fabric 75 ps | same | interpolator 58 ps, estimator 85 ps, fabric 75 ps |
| Macro clock pin to its capture flip-flops (own check) | 100 ps | 17 to 63 ps | same | 15 to 63 ps |
| Changed cells, (added + moved) / placed | not a target | not applicable | 3% | 1.84% (476 added, 176 moved, 333 resized) |
| Throughput, lookups, lookup latency | 2 cycles a block, 1 a cycle, 6 cycles | 2, 1, 6 | same | same RTL |
| Die area | 3,616,160 um2 | 2330 x 1552 um | frozen | same outline (frozen check) |
| Utilization, cells and macros over the core (own check) | 56% (53 to 59) | 57.26% | not a target | not measured |
| Hold buffers, share of cell area (own check) | under 10% | 5.31% (2,064 cells) | not a target | not measured |
| Static IR drop, each rail | 3% (36 mV) | VDD 0.180% (2.16 mV), VSS 0.151% (1.81 mV) | 3% | VDD 0.181% (2.17 mV), VSS 0.139% (1.67 mV) |
| Power, workload, typical corner | not a limit | 80.5 mW (clock 30.0, macros 22.3) | not a limit | 80.8 mW |
| DRC (kit deck, main rules), LVS, antennas, routing, grid | clean | clean | clean | clean |
| DRC, the kit's extra rules | clean | no marker on run 17's base GDS (`make drc-extra-rules`, 5,460 s, record r17_checks) | clean | no marker on run 17's ECO GDS (`make drc-extra-rules-eco`, 5,517 s) |
| Bench (10 runs), coverage | pass, 90% lines and branches | pass, 99.8% lines, 99.2% branches | same | same RTL |
| Mutants caught, all and control | 70% each | 29 of 30 and 18 of 20 (three survivors, argued in the verification notes) | same | same RTL |
| Equivalence, RTL match, crossings, gate-level runs | pass | pass | pass | pass; ports, pins, pin order, outline, clock tree and logic unchanged, macros in place (own check) |
| Scan shift test, four-state reset check (own) | pass | pass, 9 chains (570 to 571, and 227); four-state pass | pass | scan pass, 9 chains, same lengths |

The specification planned about 30,000 instances. The closed base of run
17 holds 34,883 placed cells (taps, clock tree, repair and hold buffers
included) and 14 macros; synthesis gives 22,248 cells, 20,446 without
buffers and ties.

## Since release 1.0: repeatable rebuilds (run 18)

Runs 15, 16 and 17 built the base from the same files, yet their detailed
routing differed, so a rebuild could not be held to a record exactly:
run 17's own `make signoff` failed the base's record on one count. The
cause was found after the release (record r18_repeat): the clock tree
step, at eight threads, created the same cells in a different order from
run to run, so that four buffers and their nets took other database
ids, and detailed routing, which repeats exactly from
a given database, started from a different one. Commit 5838a40 runs the
tree step and every repair command at one thread; routing keeps its
threads. It changes no cell, constraint or setting.

Run 18 is `make signoff` at 5838a40 in two clean checkouts with empty
build folders, side by side (18a and 18b). Their databases were byte-identical stage by stage, both revisions' final ones included, and the base is byte-identical to run 16's. Each revision was then signed off with `--record` on 18a's databases, which wrote runs/signoff.csv (the base at 18:52, the ECO revision at 20:57), and 18b's base sign-off passed against that record. `--release` was not run on run 18.

| Item, run 18 | Base (at the base limits) | ECO revision (at the ECO limits) |
|---|---|---|
| Databases, 18a against 18b | byte-identical at every stage: placement, tree, global and detailed routing, both closure rounds; identical to run 16's base | byte-identical after each of the three ECO rounds |
| Sign-off, `--record` on 18a | **SIGNOFF PASS**, 30 checks (commit e7e35f1) | **SIGNOFF PASS**, 31 checks |
| Sign-off of 18b against 18a's record | **SIGNOFF PASS**, 31 checks, record included | not run (the databases are byte-identical) |
| Setup, slow corner | +0.102 ns | +0.079 ns |
| Hold, slow / typical / fast | +0.008 / +0.086 / +0.016 ns | +0.172 / +0.102 / +0.053 ns at 60 ps |
| Max transition | 0 pins over; worst 1.082 ns | 0 pins over |
| Clock pin slew, typical | 52.7 ps | 59.6 ps |
| Static IR drop, VDD / VSS | 0.185% / 0.152% | 0.178% / 0.141% |
| Power, workload | 80.4 mW | 80.8 mW |
| Changed cells | not a target | 1.94% (520 added, 167 moved, 327 resized) |

Run 18's closed base is byte-identical to run 16's, whose own checks
passed (run 16 record), so its base figures are run 16's. The release
table above stays that of run 17, whose layouts release 1.0 hands over.
Inside run 18a's `make signoff`, the base's and the ECO's sign-off were stopped for the record runs, and a stop meant for the ECO's sign-off ended the ECO's extraction of its second round instead, so the ECO build, the ECO's scan shift test, clock check and frozen-macro check failed there for want of the ECO database; `make views` in the same run rebuilt the ECO from that extraction on, and those three checks then passed on it by hand (record r18_repeat).

## What is signed off

Both revisions are signed off in run 17. The base's sign-off inside
`make signoff` passed 30 checks and failed only its record, which still
held run 16's figures (the count of endpoints under a timing exception was
4,968 against 4,970). `signoff run signoff/bvt.toml --record` on run 17's
closed database then passed 30 checks and wrote its figures into
runs/signoff.csv, and `--release` on it passed 31. The ECO revision's
sign-off inside `make signoff` gave SIGNOFF OPEN, 31 checks passed with
only its record open, so `make signoff` ended with exit status 2, naming
only the base's sign-off. `signoff run signoff/bvt_eco.toml --record` passed
31 checks and wrote the revision's figures, and `--release` gave
SIGNOFF PASS with 32 checks. signoff/pending is empty.

Every own check of run 17 passed: floorplan, macro drivers, utilization
(57.26%, 5.31% hold buffers), clocks on both revisions, the frozen-macro
check, the scan shift test of all nine chains on both revisions and the
four-state reset check. Run 17 wrote the views of both revisions, and
`make views-compare` found the pin order files alike (285 pins) and the
abstracts equal in size and pins (287). Its abstracts had no antenna
areas; the views written again at b6b1772 from run 17's databases give
them on 255 pins of both revisions, and their comparison passed.

Release 1.0 is commit d778123, tagged v1.0. It holds the files of cf38196,
from which run 17 made every result, and the record of both revisions that
the record runs wrote.

Open items:

- The kit's extra DRC rules ran outside `make signoff`, after the
  release, on run 17's GDS of both revisions (no marker; record
  r17_checks). `make signoff` leaves them out, as sign-off does at a
  release, so a rebuild is not checked against them unless those targets
  are run.
- In the ECO's last round, legalization moves some new cells more than
  20 um from where the repair put them (29 cells, up to 99 um, in run 17,
  ECO record e09). The round reports them and corrects only
  resized cells that move that far, so a repair buffer moved far can miss
  what it was placed for; sign-off of the revision is what judges it.
- The base's record check holds the count of endpoints under a timing
  exception exactly, and that count was 4,970 in runs 16 and 18 and 4,968
  in run 17. In run 16's shift mode the timer took the input of one
  antenna diode, on the net into the core's synchronizer of the fabric
  reset, as an endpoint under both reset exceptions; run 17 has no diode
  there (record r17_checks). Why the timer takes that diode and no other
  as an endpoint was not found. Since 5838a40 a rebuild repeats the
  layout, so the count changes only with the design or the flow.
- A stricter copy of the kit's antenna deck, which counts only diodes as
  protection, flags two gates inside a prefetch macro, under its A_DIN[7]
  and A_DIN[16] inputs, at cumulative ratios of 204.0 and 208.4 against
  200, in both revisions (record r17_checks). Sign-off passes both
  revisions with them, and the sign-off tool's notes for this kit allow up
  to 220 from that deck, but neither net has a diode.
- The abstracts give each pin's gate and diffusion areas but no partial
  metal area for the block's own wire to the pin, so a top's antenna check
  counts only its own wire on each pin.
- Repeatable rebuilds rest on the tests of record r18_repeat: two tree
  steps at one thread, two detailed routings from one database, and
  runs 18a and 18b. A rebuild on another machine or with another OpenROAD was not tried, and `--release` was not run on run 18.

## Runs

The run table and a record of every run that decided something are in
[runs/index.rst](runs/index.rst), run 17 in runs/r17_release.rst. The base
was closed by a closure stage on the routed database (`make closure`): the
ECO script's repair with the base constraints, on sign-off's extraction,
in two rounds (run 12 and 13 records). The interpolator's port-register
subtree is in the run 15 record. The ECO revision's rounds are in the ECO
records e01 to e09, run 17's in e09 and the last round's guards in e08.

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
| `make bench` | lock, design and the ten bench runs |
| `make mutants` | mutants and coverage |
| `make xcheck` | four-state simulation: no control output unknown after reset |
| `make ci-flow` | synthesis through placement and the floorplan, scan and macro driver checks |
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
| `make signoff` | from a clean checkout: base, closure, ECO, both sign-off runs, own checks, views (not the extra DRC rules or the stricter antenna deck) |
| `make ci` | what CI runs |

Each own check has a `-bad` target that shows it failing on a planted fault.
