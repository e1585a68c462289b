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

The picture is drawn from the closed base database of run 15 by
scripts/layout_picture.py (`make picture`).

## Targets and results

The base figures below come from run 15: `make signoff` from a clean
checkout of commit dc2e7bc, which built the base, its closure stage and
the ECO revision. The base's sign-off figures are those of
`signoff run signoff/bvt.toml --record` on that database
(runs/signoff.csv). The ECO column comes from run 14, `make signoff` from a
clean checkout of commit 4e67ce9, whose base equalled run 13's in every
sign-off figure. Run 15 differs from run 14 only in the clock tree hook of
the base; its ECO revision had not been signed off when these figures were
written (ECO record e05). The commits after dc2e7bc change records,
documents, the pending list and the ECO script's third round (tried once,
ECO record e05), not the RTL, constraints, base flow or sign-off
configurations.

| Target | Base limit | Base, run 15 | ECO limit | ECO revision, run 14 |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (30 checks; `--release`: 31) | SIGNOFF PASS | **SIGNOFF OPEN** (30 checks pass; transition and record open) |
| Setup, slow corner, 5% OCV, both modes | WNS >= 0 | +0.023 ns | WNS >= 0 | +0.599 ns |
| Hold, slow / typical / fast corner | WNS >= 0 at 40 ps | +0.007 / +0.086 / +0.015 ns | WNS >= 0 at 60 ps | +0.118 / +0.058 / +0.019 ns |
| Max transition | 1.2 ns, SRAM inputs 0.595 ns | 0 pins over; worst SRAM input 0.474 ns | 0.8 ns, SRAM inputs 0.595 ns | **5 pins over, worst 1.352 ns (open)** |
| Max capacitance, fanout | Liberty, 8 | 0 pins over | Liberty, 8 | 0 pins over |
| Clock pin slew, typical corner | 150 ps | 51.3 ps | 150 ps | 55.2 ps |
| Port skew from the mean (sign-off) | 0.5 ns | 0.338 ns clk_core, 0.045 ns clk_fab | 0.5 ns | 0.360 ns clk_core |
| Port-register spread (own check) | 2% of the period | interpolator 65 ps, estimator 61 ps, fabric 74 ps | same | interpolator 298 ps (run 13's tree) |
| Macro clock pin to its capture flip-flops (own check) | 100 ps | 17 to 62 ps | same | 19 to 52 ps |
| Changed cells, (added + moved) / placed | not a target | not applicable | 3% | 1.37% (316 added, 166 moved, 332 resized) |
| Throughput, lookups, lookup latency | 2 cycles a block, 1 a cycle, 6 cycles | 2, 1, 6 | same | same RTL |
| Die area | 3,616,160 um2 | 2330 x 1552 um | frozen | same outline |
| Utilization, cells and macros over the core (own check) | 56% (53 to 59) | 57.25% | not a target | 57.4% |
| Hold buffers, share of cell area (own check) | under 10% | 5.31% (2,063 cells) | not a target | not measured |
| Static IR drop, each rail | 3% (36 mV) | VDD 0.180% (2.16 mV), VSS 0.151% (1.81 mV) | 3% | VDD 0.191% |
| Power, workload, typical corner | not a limit | 80.4 mW (clock 30.0, macros 22.3) | not a limit | 80.4 mW |
| DRC (kit deck, main rules), LVS, antennas, routing, grid | clean | clean | clean | clean |
| DRC, the kit's extra rules | clean | no marker on run 13's GDS (`make drc-extra-rules`, 6,109 s); not run on run 15 | not run | not run |
| Bench (10 runs), coverage | pass, 90% lines and branches | pass, 99.8% lines, 99.2% branches | same | same RTL |
| Mutants caught, all and control | 70% each | 29 of 30 and 18 of 20 (three survivors, argued in the verification notes) | same | same RTL |
| Equivalence, RTL match, crossings, gate-level runs | pass | pass | pass | pass; ports, pins, pin order, outline, clock tree and logic unchanged |
| Scan shift test, four-state reset check (own) | pass | pass, 9 chains (570 to 571, and 227); four-state pass (run 14) | pass | scan pass (run 14); frozen macros pass |

The specification planned about 30,000 instances. The closed base of run
15 holds 34,867 placed cells (taps, clock tree, repair and hold buffers
included) and 14 macros; synthesis gives 22,248 cells, 20,446 without
buffers and ties.

## What is signed off

The base revision gives SIGNOFF PASS in run 15: the whole run with
`--record` passed 30 checks, and `signoff run signoff/bvt.toml --release`
on the same database passed 31, the record included. Every own check
passes on it: floorplan, macro drivers, utilization, clocks (the
interpolator's port registers now spread over 65 ps) and the scan shift
test. Its setup margin is small (+0.023 ns, a per-bank request copy on the
new port subtree into background bank 1's A_MEN pin, record r15).

The ECO revision is **not signed off**. With the clock gates free to the
repair (run 14), the 8 gate-enable pins of run 13 meet the 0.8 ns limit,
but 5 pins on one net that the third round buffered stay over it (worst
1.352 ns), and the revision has no record yet. Release 1.0 has therefore
not been made and no v1.0 tag exists.

Open items, each in signoff/pending with its figure:

- ECO revision: 5 pins over 0.8 ns at the slow corner on net16399, which
  the third round's transition repair split with two sg13g2_buf_1 on the
  kit's wire RC and the router took around a macro (ECO record e04). The
  third round now estimates the nets that its transition repairs change
  at three times the kit's RC. Run by hand on run 14's second round, that
  round met every pin, and a whole sign-off run of the result passed 31
  checks and failed only the missing record (ECO record e05). The ECO
  revision of `make signoff` at this commit has not been built, and the
  ECO of run 15 had not finished its sign-off.
- ECO revision: no record in runs/signoff.csv, since it is written from the
  first passing ECO sign-off run.
- Release 1.0: `signoff run --release` gave SIGNOFF PASS on the base of
  run 15 and was not run on the ECO revision. No release commit or tag
  exists.

## Runs

The run table and a record of every run that decided something are in
[runs/index.rst](runs/index.rst). The base was closed by a closure stage on
the routed database (`make closure`): the ECO script's repair with the base
constraints, on sign-off's extraction, in two rounds (run 12 and 13
records). The interpolator's port-register subtree is in the run 15
record. The ECO revision's rounds are in the ECO records e01 to e05.

## Hand-off

`make views` writes both revisions' views under build/views/base/ and
build/views/eco/, from the closed base (flow variant `closed`) and from the
ECO revision. None is committed.

| File | Content |
|---|---|
| bvt.gds | layout |
| bvt.lef | abstract: outline, pins, obstructions |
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
| `make drc-extra-rules` | sign-off's DRC with the kit's extra rules, on the closed base |
| `make views` | both revisions' views and their comparison |
| `make signoff` | everything above from a clean checkout: base, closure, ECO, both sign-off runs, own checks, views |
| `make ci` | what CI runs |

Each own check has a `-bad` target that shows it failing on a planted fault.
