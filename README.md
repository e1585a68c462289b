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

The picture is drawn from the closed base database of run 16 by
scripts/layout_picture.py (`make picture`).

## Targets and results

Every figure below comes from run 16, `make signoff` from a clean checkout
of commit 747219a, which built the base, its closure stage and the ECO
revision, ran both sign-off configurations, the project's own checks and
the views. The base column is timed at the base limits and the ECO column
at the ECO limits. The base's sign-off figures are those recorded in
runs/signoff.csv from run 16's closed database. The commits after 747219a
change records, documents and the pending list only.

| Target | Base limit | Base, run 16 | ECO limit | ECO revision, run 16 |
|---|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | **SIGNOFF PASS** (`--release`: 31 checks) | SIGNOFF PASS | **SIGNOFF FAIL** (inside `make signoff`: electrical, clocks and slack fail, the record is open) |
| Setup, slow corner, 5% OCV, both modes | WNS >= 0 | +0.102 ns | WNS >= 0 | **-0.027 ns** (1 endpoint, func) |
| Hold, slow / typical / fast corner | WNS >= 0 at 40 ps | +0.008 / +0.086 / +0.016 ns | WNS >= 0 at 60 ps | +0.172 / +0.102 / +0.053 ns |
| Max transition | 1.2 ns, SRAM inputs 0.595 ns | 0 pins over; worst 1.082 ns | 0.8 ns, SRAM inputs 0.595 ns | **26 pins over at slow, worst 1.637 ns; 15 at typical** |
| Max capacitance, fanout | Liberty, 8 | 0 pins over | Liberty, 8 | **1 pin over, 209.7 fF at an SRAM data output** |
| Clock pin slew, typical corner | 150 ps | 52.7 ps | 150 ps | **168.8 ps** (1 pin) |
| Port skew from the mean (sign-off) | 0.5 ns | 0.342 ns clk_core, 0.047 ns clk_fab | 0.5 ns | 0.345 ns clk_core |
| Port-register spread (own check) | 2% of the period | interpolator 57 ps, estimator 66 ps, fabric 75 ps | same | interpolator 57 ps, estimator 75 ps, fabric 75 ps |
| Macro clock pin to its capture flip-flops (own check) | 100 ps | 17 to 61 ps | same | **16 to 103 ps; 103 ps at scatter bank 1 candidate 0 (fail)** |
| Changed cells, (added + moved) / placed | not a target | not applicable | 3% | 1.93% (515 added, 169 moved, 330 resized) |
| Throughput, lookups, lookup latency | 2 cycles a block, 1 a cycle, 6 cycles | 2, 1, 6 | same | same RTL |
| Die area | 3,616,160 um2 | 2330 x 1552 um | frozen | same outline (frozen check) |
| Utilization, cells and macros over the core (own check) | 56% (53 to 59) | 57.24% | not a target | not measured |
| Hold buffers, share of cell area (own check) | under 10% | 5.24% (2,037 cells) | not a target | not measured |
| Static IR drop, each rail | 3% (36 mV) | VDD 0.185% (2.22 mV), VSS 0.152% (1.83 mV) | 3% | VDD 0.178% (2.13 mV) |
| Power, workload, typical corner | not a limit | 80.4 mW (clock 30.0, macros 22.3) | not a limit | 80.8 mW |
| DRC (kit deck, main rules), LVS, antennas, routing, grid | clean | clean | clean | clean |
| DRC, the kit's extra rules | clean | no marker on run 15's base GDS (`make drc-extra-rules`, 5,906 s); not run on run 16's | not run | not run |
| Bench (10 runs), coverage | pass, 90% lines and branches | pass, 99.8% lines, 99.2% branches | same | same RTL |
| Mutants caught, all and control | 70% each | 29 of 30 and 18 of 20 (three survivors, argued in the verification notes) | same | same RTL |
| Equivalence, RTL match, crossings, gate-level runs | pass | pass | pass | pass; ports, pins, pin order, outline, clock tree and logic unchanged, macros in place |
| Scan shift test, four-state reset check (own) | pass | pass, 9 chains (570 to 571, and 227); four-state pass | pass | scan pass, 9 chains; frozen macros pass |

The specification planned about 30,000 instances. The closed base of run
16 holds 34,854 placed cells (taps, clock tree, repair and hold buffers
included) and 14 macros; synthesis gives 22,248 cells, 20,446 without
buffers and ties.

## What is signed off

The base revision gives SIGNOFF PASS in run 16. The sign-off run inside
`make signoff` passed 31 checks, the record against run 15's included.
`signoff run signoff/bvt.toml --record` on the same database wrote run
16's figures into runs/signoff.csv (30 checks), and `--release` on it then
passed 31. Every own check of run 16 passes on the closed base: floorplan,
macro drivers, utilization (57.24%, 5.24% hold buffers), clocks
(port-register spreads of 57 to 75 ps, macro clocks within 61 ps of their
captures), the scan shift test of all nine chains and the four-state reset
check. Run 16 wrote the views of both revisions, and `make views-compare`
found the pin order files alike (285 pins) and the abstracts equal in size
and pins (287).

The ECO revision is **not signed off**. Run 16's ECO failed sign-off at
its limits (ECO record e07). Its third round resized one read register of
scatter bank 1 (rdata_a[14]) to sg13g2_sdfrbpq_2, and legalization moved
it 325 um from its SRAM, so that register's clock, scan and data nets
broke the transition, capacitance and clock-slew limits. Four more pins sit
on one net whose route runs far longer than its pins' distance, which the
transition repair leaves alone, and setup missed by 0.027 ns on one
endpoint after the third round's hold repair to 0.06 ns. Release 1.0 has
therefore not been made, and no v1.0 tag exists. Only the base revision of
run 16 (commit 747219a) is signed off.

Open items:

- ECO revision, run 16: transition (26 pins at the slow corner, worst
  1.637 ns), capacitance (1 pin, 209.7 fF), clock pin slew (168.8 ps) and
  setup (-0.027 ns), each in signoff/pending with its cause (ECO record
  e07). The third round must keep a resized cell at its place or leave
  flip-flops unsized, reroute or buffer a net that stays over the limit on
  the extraction, and keep the setup it spends on hold margin.
- ECO revision, run 16: the own clock check fails at scatter bank 1
  candidate 0, whose read clock is 103 ps from its captures against 100 ps,
  because of the same displaced register.
- ECO revision: no record in runs/signoff.csv, since it is written from the
  first passing ECO sign-off run.
- Release 1.0: `signoff run --release` gave SIGNOFF PASS on the base of run
  16 and was not run on the ECO revision. No release commit or tag exists.
- The kit's extra DRC rules ran on run 15's base GDS (no marker) and not on
  run 16's.

## Runs

The run table and a record of every run that decided something are in
[runs/index.rst](runs/index.rst), run 16 in runs/r16_release.rst. The base
was closed by a closure stage on the routed database (`make closure`): the
ECO script's repair with the base constraints, on sign-off's extraction,
in two rounds (run 12 and 13 records). The interpolator's port-register
subtree is in the run 15 record. The ECO revision's rounds are in the ECO
records e01 to e07, run 16's in e07.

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
