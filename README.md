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

The picture is drawn from the closed base database of run 17 (release
1.0, the RTL before aa574ee) by scripts/layout_picture.py (`make picture`).

## Status at this commit

The RTL is that of aa574ee. It differs from release 1.0 in two rules of
the specification: me_ready stays low until the core sees a fabric reset
released, so the first field after it has tag 1 (sections 2.4 and 9.3),
and the prefetch discards every frame that no later field can use
(section 7). Its layout, run 20 (`make signoff SIGNOFF_RECORD=--record`
in a clean checkout, record r20_rtl_mend), did not get past global
routing, so no layout of this RTL exists, neither revision of it is signed
off, and runs/signoff.csv still holds run 19's record of the RTL before
aa574ee. The tree step runs again since a389a31, and global routing ends
with 18 one-track overflows at both ends of scatter bank 1's pin channel
(see the open items).

Release 1.0 (commit d778123, run 17) is the last release whose two
revisions were both signed off (SIGNOFF PASS with `--release`, 31 and 32
checks). Its layouts carry the RTL before aa574ee, so they do not hold
the mend, and its figures below describe those layouts only. No tag
exists in this repository; the README of d778123 names it.

## Release 1.0 results (run 17, RTL before aa574ee)

The base column is timed at the base limits and the ECO column at the ECO
limits, from the record that `signoff run --record` wrote at release 1.0.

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

## Open items

- No layout of the RTL of aa574ee: run 20 stopped in global routing.
  Its overflow lies in the gcells at both ends of scatter bank 1's pin
  channel, under the TopMetal1 stripes' via stacks, which leave about 20
  horizontal tracks where 21 are wanted; layer adjustments, clock rules
  on the tree's roots only and the repair's place in the flow did not
  move it, while the placement of the RTL before aa574ee routed. The flow
  at this commit lets global routing end with overflow and leaves out the
  stock repair after it (9498ac5, 9366970, 147857f), but the stage's
  antenna repair then stops with GRT-0232. A change at the floorplan or
  the grid (a taller channel, fewer via stacks across it) was not tried.
  Until a layout is made, the closure, the ECO revision, both sign-off
  runs, the own checks on layouts, the views, the extra DRC rules and the
  diode-only antenna deck are open for this RTL, and every layout figure
  (cells, area, utilization, timing, power) is that of release 1.0 or run
  19, on the RTL before aa574ee. The integration notes describe release
  1.0's layouts.
- `make signoff` from a clean checkout of this commit therefore fails in
  global routing.
- make rebuilds a stage when the stock flow's own inputs change, not when
  a hook (for example flow/post_cts.tcl) changes, and it follows dates,
  not content; a changed hook needs the stage's results removed by hand.
- The placed utilization band of continuous integration (50.3 to 55.0%)
  rests on the growth from placement to the closed base of one run (run
  19), so it is an estimate; `make signoff` holds the closed base to the
  target itself.
- Interface 2.3 states two throughput exceptions that the design keeps:
  at W = 3 the estimator is held back once a field for up to six cycles,
  and fields with their previous field need W x (H - 3) >= 21 blocks.
- On run 19's closed base (RTL before aa574ee) the diode-only antenna
  deck found one standard-cell gate at 200.016, which sign-off passes.
- The abstracts give each pin's gate and diffusion areas but no partial
  metal area for the block's own wire to the pin.
- Rebuilds were shown to repeat across machines for run 19 (records
  r18_repeat, r19_machines), not for the flow at this commit.
- The bench's known weaknesses and the three surviving mutants are listed
  in the verification notes (sections 1 and 2).

## Runs

The run table and a record of every run that decided something are in
[runs/index.rst](runs/index.rst), run 20 in runs/r20_rtl_mend.rst. The
base is closed by a closure stage on the routed database (`make
closure`): the ECO script's repair with the base constraints, on
sign-off's extraction, in two rounds (run 12 and 13 records). The
interpolator's port-register subtree is in the run 15 record. The ECO
revision's rounds are in the ECO records e01 to e09. Runs 18 and 19 made
a rebuild repeat across machines (records r18_repeat and r19_machines).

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
| `make bench` | lock, design and the eleven bench runs |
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
