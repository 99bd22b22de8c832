# Cedaredge-TFB

Cedaredge-TFB is the digital core of a transverse bunch-by-bunch feedback
chip for a 3 GeV light-source ring with 1,984 bunch slots, in IHP SG13G2 at
127.15 MHz (RF/4). Every core cycle it takes four bunches of 12-bit
horizontal and vertical samples from the on-die ADC and returns one kick
pair for each to the kicker DAC, 12 cycles later. Four hardened lanes hold
the history store, a 2x2 matrix FIR over turns and each slot's decoupling
matrix. The top holds an RLS engine with forgetting that identifies every
slot's matrix, the kick merge, the converter port banks, the APB3 registers
and a regionally gated clock trunk. The design has 24 SRAMs and two modes,
`func` and `scan_shift`.

<img src="doc/images/tfb_top_spares_placed.png" width="420" alt="Release 1.4 top level: four lanes, the band with its covariance banks, and the spare clusters in red">

## Targets and results

The block as shipped is release 1.4 (below). Its layouts come from `make
signoff SIGNOFF_FLAGS=--record` on commit 362e135, run in a clean project
checkout from an empty build folder, with the locked limits compared: both
levels laid out to GDS through their spare stages, the router's reports
checked, the lane and then the top run through the sign-off, the own
scripts run on the finished levels, the hand-off views built and checked
and the kit's extra DRC rules run (`runs/release-1.4.rst`). The lane ended
`SIGNOFF PASS`. The top failed one item of its `design` check, because the
new bench run stood on a thirteenth line of the bench's run list, where the
sign-off allows twelve; every other check of the top passed. With that run
moved into an existing group (commit 6af4544, no change to the RTL, the
flow or the layouts), a whole sign-off run of the top from the same build
ended `SIGNOFF PASS` with 30 checks. The hand-off views, which the release
run could not build without a passing top, were then built and checked from
that run. The runs wrote the sign-off record (`runs/signoff.csv`); no
`--release` run has compared this layout with it.

Release 1.4 is not signed off in full: both levels pass the sign-off, but
two of the project's own checks miss, and the release run itself ended
with its top failing. The top's trunk and tree carry their double-width,
double-spacing rule, but only 51.5% of their wire lies on Metal5 and
TopMetal1, which the plan gives them alone (`make clock-layers`). The
proof of the finished top against the RTL (`make equiv-spares-top`) leaves
one compare point undecided within its budget: the register of the new
gain test, whose next state holds a 17 x 13 multiplier and a compare in
one stage. The sign-off's own `equiv` and `rtl` checks pass. Both misses
are listed in `signoff/pending`. Figures of own checks name their run in
`runs/`.

| Target | Specification | Measured, release 1.4 | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `tfb_lane` PASS, 28 checks; `tfb_top` PASS, 30 checks, on commit 6af4544 (the release run's top failed `design` on 13 bench runs, 12 allowed, and passed every other check) | whole runs, `runs/release-1.4.rst` |
| Throughput | >= 508.6 MS/s per plane | 508.65 (4.000 kick pairs per cycle) | sign-off goal `throughput_msps` |
| ADC pins to DAC pins | <= 12 cycles | 12 | bench, and `make latency` (impulses, 8 of 8) |
| RLS identification | D within 5% of B^-1 | every start that damps the loop, 30 of 36 table cases within 16,000 turns (section 6.10); every slot of the damped closed-loop cases of `[0 1; -1 0]` and `diag(1, -1)` within 5% by turn 3,033, no bunch beyond the ADC range; not every response (review case W2, open) | `model/convergence.py`, `model/slot_sweep.py`, `runs/weak-word-step.rst` |
| Setup, slow corner, both modes | >= 0 ns | lane +0.501, top +0.327, flat +0.272 | sign-off `slack`; `make flat-timing-spares` |
| Hold, fast corner, both modes | >= 0 ns | lane +0.116, top +0.096, flat +0.084 (scan shift +0.084) | sign-off `slack`; `make flat-timing-spares` |
| Clock insertion delay | <= 5.1 ns | 2.79 ns slow, 1.21 ns fast (latest register) | `make flat-timing-spares` |
| Skew across lanes and top | <= 0.8 ns | 0.32 ns slow, 0.13 ns fast | `make flat-timing-spares` |
| Lane clock pin spread | <= 0.25 ns | 0.006 ns slow, 0.007 ns fast | `make flat-timing-spares` |
| Regional gate enables | met at both corners | worst +5.15 ns setup, +0.41 ns hold | `make flat-timing-spares` |
| Enable registers beside their gates | placed beside the gate (specification, section 10.2) | 22.8 um lane, 14.3 and 22.0 um at the ADC and RLS gates (30 um allowed) | `make floorplan-check` |
| Clock rule and layers | double width and spacing on Metal5 and TopMetal1 (section 10.3) | rule on all 242 trunk and tree nets; 51.5% of their wire on those layers, open | `make floorplan-check`, `make clock-layers` |
| Idle standard-cell power | <= 15% of full load | 14.67% (30.38 against 207.02 mW) | `make idle-power-spares` |
| Static IR drop per rail | <= 1.5% lane, 1.5% top | lane 0.08% VDD, 0.11% VSS; top 0.15% VDD, 0.21% VSS | sign-off `ir` |
| Die area | <= 6,950,500 um2 | 6.950 mm2 (2946.72 x 2358.72 um) | sign-off goal `die_area_um2` |
| Spare cells | about 2% of each level (section 12) | lane 420 (2.0%), top 1,366 (2.4%); every cell within 167.4 um of a complete cluster (200 allowed) | spare stage report |
| Standard-cell utilization | 62% | 62.5% lane, 64.9% die after placement; top 69.46% before the spare stage, 71.15% after | floorplan check, spare stage report |
| Control-net coupling | within 0.40 of the supply (section 13) | no net over it: worst 0.35 at both levels | `make coupling-spares` |
| Router, DRC, LVS | clean | no router violation or unwired net at either level; sign-off DRC and LVS clean | `make route-check`; sign-off `routing`, `drc`, `lvs` |
| Coverage | 90% of lines and branches | lane 100% / 98.4%, top 99.0% / 98.3% | sign-off `coverage` |
| Mutants | 85% of all, 70% in control | lane 27 of 30 / 18 of 20, top 29 of 30 / 20 of 20 | sign-off `mutants` |
| Scan chains | shift at both levels | 16 lane chains of 382 or 383 flops and 4 top chains of 2,042 to 2,044 shift exactly | `make scan-shift-lane-spares scan-shift-spares` |
| Outputs after reset | never unknown | no unknown bit in 2,622 samples (RTL) | `make xcheck` |
| Equivalence | proved | lane's finished netlist proved equal to the RTL; top's not decided at the gain test's register within the 1,200 s budget (open); sign-off `equiv` proves both final netlists equal to their synthesis | `make equiv-spares-lane equiv-spares-top` |
| Hand-off views | timed within 20 ps of sign-off | every group of both modes and corners within 1.5 ps, built from the top's passing run | `make views-check` |
| Extra DRC rules of the kit | clean | lane: every raw report empty; top: sign-off DRC passes, with 21 raw minimum-area markers (Metal2 to Metal4), all inside the black-boxed lanes' outlines (18 in release 1.3) | `make drc-extra` |

The run's summary:

```
commit 362e13586561ee0309a99b58ab14d35e8877e0ab
PASS   phys                      105 s  build/signoff_all/phys.log
PASS   route-check                 5 s  build/signoff_all/route-check.log
PASS   signoff-lane             2400 s  build/signoff_all/signoff-lane.log
FAIL   signoff-top              2790 s  build/signoff_all/signoff-top.log
PASS   flat-timing-spares         14 s  build/signoff_all/flat-timing-spares.log
PASS   scan-shift-lane-spares      3 s  build/signoff_all/scan-shift-lane-spares.log
PASS   scan-shift-spares          10 s  build/signoff_all/scan-shift-spares.log
PASS   idle-power-spares         251 s  build/signoff_all/idle-power-spares.log
PASS   coupling-spares             9 s  build/signoff_all/coupling-spares.log
PASS   xcheck                      0 s  build/signoff_all/xcheck.log
PASS   latency                     1 s  build/signoff_all/latency.log
PASS   floorplan-check            11 s  build/signoff_all/floorplan-check.log
OPEN   clock-layers                7 s  build/signoff_all/clock-layers.log
PASS   equiv-spares-lane           6 s  build/signoff_all/equiv-spares-lane.log
FAIL   equiv-spares-top         1194 s  build/signoff_all/equiv-spares-top.log
FAIL   views                       1 s  build/signoff_all/views.log
FAIL   views-check                 2 s  build/signoff_all/views-check.log
PASS   drc-extra                2534 s  build/signoff_all/drc-extra.log
overall FAIL, 4 failed and 1 open of 18 steps
```

`signoff-top` failed on the bench's run count alone and passed in its own
run on commit 6af4544; `views` and `views-check` need a passing top and
passed after that run; `equiv-spares-top` is open as listed since.

## Release 1.4

Release 1.4 repairs the identification of the RLS engine from its initial
covariance word, and is laid out as a new run of the top; the lane's
layout is that of release 1.3, byte for byte (`runs/layout-1.4.rst`).

* For a response with `z'Bz = 0` (an inverted plane, a pure cross-plane
  coupling) the first updates from the initial word, which release 1.3
  writes, moved `D` along `z'` by about `(A/16)(I - D B) z z'`. That step
  leaves `D phi` unchanged and saturates `D`, and in closed loop it drove
  damped loops out of the ADC range. An update of a weak word (`E` of 3 or
  less) now keeps `D`, and writes `Q`, where its gain row is nearly
  orthogonal to the motion: `4|b'phi| < (|b_h| + |b_v|) max(|phi_h|,
  |phi_v|)`. The weak word's bound moves from `E = 0` to `E = 1`
  (specification, sections 6.4 to 6.6; `runs/weak-word-step.rst`).
* Over every slot of the engine's schedule (`model/slot_sweep.py`), with
  the damped plant `x(n+1) = 0.6 x(n) + B u(n) + v` and `D = I`, no bunch
  leaves the ADC range: nine noise draws of `[0 1; -1 0]` with
  `T(0) = -0.5 I`, where every slot comes within 5% of `B^-1` by turn 2,547
  to 3,033, and four of `diag(1, -1)` with `T(0) = -0.3 I`, by turn 1,920
  to 2,595. With the rule of release 1.3, bunches left the range in four
  of the nine draws of the first case (one or two each) and 53 to 77 in
  every draw of the second (the same script on the release 1.3 model,
  4,000 turns). Open-loop
  identification of these responses brings the last slot within 5% at turn
  1,913, about 240 updates (1,471 in release 1.3). The figure of 16 to 22
  updates given for release 1.3 came from a test that did not step the
  LFSR as the engine does, and was not true.
* The convergence table (specification, section 6.10) has 30 of 36 cases
  within 16,000 turns with seed 1 (31 in release 1.3) and 122 of 144 runs
  converging over seeds 1 to 4 (121 in release 1.3, 108 in release 1.1).
  Every run that converges in release 1.1 converges. One seed-1 case of
  release 1.3 is lost: `diag(1, -1)`, `I`, `-0.5/-0.25` (1,924 turns
  before, error 1.669 now), kept as a strict expected failure. The review
  cases (beam loss, dead plane, empty slot, pinned kicks) keep their
  figures.
* The model's test `model/test_initial_word.py` runs both closed-loop cases
  over every slot and fails on the release 1.3 model; the bench run
  `prior_closed_loop` drives the `diag(1, -1)` case through the RTL for 60
  turns and fails on the release 1.3 RTL (160 plant samples beyond the ADC
  range, 72 entries of `D` at saturation). The bench's own reference update
  follows the new rules, and `realign_window` and `motion_floor` replay the
  weak-word updates exactly.
* The tree stage of the top now places each gate's enable register beside
  the gate before the trees are built, as well as after: moved only
  afterwards, the ADC gate's register kept a leaf 860 um away and 162 ps of
  clock slew at the typical corner, over the sign-off's 150 ps.
* The gain test adds a 17 x 13 multiplier and its compare in one stage;
  the top synthesizes to 8,182 registers and 786,515 um2 (768,434 um2 in
  release 1.3), and the die's placed utilization is 64.9% (64.3%).

The specification's sections 9.1 and the interface description's section 5
also now say that one more update or probe mark can start in the cycle
after the write that clears `ADAPT_EN`, and none after it.

## RTL freeze and the probe engine

The RTL was frozen at commit 8129420 with the outline of 2946.72 x
2358.72 um (6.950 mm2). The one change after the freeze replaces the RLS
engine, for the plan review's case R1: in closed loop the old engine fitted
the feedback's own control law. The new engine adds a small probe kick
from an LFSR to one slot at a time and runs an instrumental-variable RLS
with the probe's signs as the instrument (specification, sections 5.2 and
6). It was reviewed again before its RTL, and the review's four cases are
in the review table. The lanes and their ports are unchanged but for longer
pin shapes. The top places 52,450 cells against 52,402 at the freeze, with
its band at 65.4% of its free area against 63.3%, inside the same outline
(`runs/probe-engine.rst`).

## Earlier releases

Release 1.2 added spare cells to both levels and repaired the coupling on
control nets, as scripted stages on the routed release 1.0 lane and
release 1.1 top. It was not signed off: its top missed its own ECO goal on
rerouted nets, 1,097 against 1,000 (`runs/release-1.2.rst`). Release 1.1 is
a functional ECO on the routed release 1.0 top that adds the motion floor to
the RLS engine (specification, section 6.6); `make signoff
SIGNOFF_FLAGS=--release` on commit a0d93c7 signed it off
(`runs/release-1.1.rst`). Release 1.0 is commit 7903d1b, signed off by the
same command (`runs/release-1.0.rst`). Release 1.3 takes over the spare
cells, the control-net repair and the motion floor in its own run, so the
three releases are built by the flows of commit 14c8e3b. Release 1.3
(layout from commit aaa8f88) decided the write-back of an update at edge
43, wrote the first updates from the initial word for any response, placed
the enable registers beside their gates, gave the trunk and tree their
clock rule and added the route check; both levels passed the sign-off
(`runs/release-1.3.rst`). The release 1.1 ECO (`eco/release-1.1.patch`,
`flow/eco.mk`, `flow/eco/`, `flow/tfb_top/eco.tcl`,
`signoff/tfb_top_eco.toml`) and the release 1.2 configurations with their
frozen tables (`signoff/tfb_lane_spares.toml`, `signoff/tfb_top_spares.toml`)
stay in the tree but out of the build and CI; they, `make signoff-1.1` and
those releases' hand-off views run at commit 14c8e3b.

## Closed, open and weak points

Closed: the specification, interface and review table in `doc/`, the
bit-exact reference model with its closed-loop beam in `model/`, the RTL
at full size with `FIR_TAPS` = 3, the self-checking testbench (matched
against the model's vectors bit for bit, one run in closed loop),
synthesis and equivalence of both levels with the RTL, floorplans by query,
scan chains stitched by location, the lane's tree and the top's trunk with
its clock rule, enable registers beside their gates, routing to GDS at
both levels with the router's reports checked, the spare stage with its
hold repair and control-net repair, flat timing across the lane boundary
in both modes at both corners, the project's own clock, scan shift,
four-state, latency, idle power, coupling, floorplan and route checks, each
seen to fail on a broken input, the hand-off views with their timing model
checked against sign-off, the two RLS repairs of release 1.3 and the weak
word's gain test of release 1.4 with their model and bench tests.

Open and weak points:

* The proof of the finished top against the RTL is not decided at one
  register, the gain test's, within the 1,200 s budget (`signoff/pending`).
  Registering the multiplier's product lets such a proof finish (a top of
  this release with it registered was proved in 16 s), but takes 30
  flip-flops that bring the die's utilization to about the floorplan
  check's 65% limit; that layout was not made.
* The trunk and tree of the top lie on Metal5 and TopMetal1 for 51.5% of
  their wire, against the plan's two layers alone; the vertical runs are
  on Metal4 (`signoff/pending`, `runs/layout-1.3.rst`). Their rule of
  double width and spacing is in place, and every clock target is met.
* The gain test does not keep every harmful first step from the initial
  word (review case W2, high). A first sample with a negative alpha and a
  gain ratio just above 1/4 is taken: with `B = [0 1.5; -0.6 0]` and
  `T(0) = -0.5 I`, which `D = I` and `D = B^-1` both damp, 37 of 1,984
  bunches leave the ADC range (101 in release 1.3, none in release 1.1),
  and 172 with `[0 1.5; -0.75 0]`. Keeping `D` at every weak update cures
  these but loses 33 of the 144 table runs. The model keeps the case as a
  strict expected failure.
* The weak-word rule does not reach a response whose probe response stays
  below the motion floor in one plane, such as `[-0.25 0.5; -0.5 -0.25]` at
  `A = 32`, which can stay at its initial word for thousands of turns
  (review case W3). With `B = [1 0.6; 0.6 1]` the floor skips one sign
  pair's samples and no slot converges, and at `A = 16` an empty slot's 2
  LSB rms of noise moves `D` to saturation (W5); both hold in release 1.3
  too.
* Identification from the initial word is slower than in release 1.3 in
  open loop (1,913 turns for the last slot against 1,471), and one seed-1
  case of the convergence table that release 1.3 brought within 5%
  (`diag(1, -1)`, `I`, `-0.5/-0.25`) no longer converges.
* Review case E1 of the motion floor is open: one noise sample above the
  floor still meets the weak prior and moves `D` by about
  1024 (about 1e-7 of updates at 2 LSB rms of ADC noise, 5e-4 at 3). The
  model keeps it as a strict expected failure. The top carries spares
  sized for a fix (144 gates and 30 flops), which is not in the design.
* Six of the 36 convergence cases do not converge within the table's
  16,000 turns, and the model keeps them as strict expected failures, as it
  keeps the two scenarios of case R1. The inverse of -I/4 lies outside the
  range of `D`, so identification of that response stops at -2048.
* The bench's `motion_floor` run fits its LFSR state to the probe signs
  that the DAC shows, because its own count of LFSR steps comes out 3 short
  of the engine's in that run; the cause was not found. The bounds of
  `prior_response` and `prior_closed_loop` are statistical, taken from the
  model's figures with margin.
* The RLS drain figure of specification section 6.7 after the write-back
  moved to edge 43 was derived from the RTL, not simulated again.
* The unit bench of the lane (`tests/unit/lane_tb.sv`) does not build,
  since it overrides `FIR_TAPS`, which is now a fixed constant. The unit
  benches in `tests/unit/` run by hand, outside CI.
* The sign-off's `rtl` check is not a full proof; some compare points rest
  on random cycles. The project's own equivalence runs prove the netlists
  equal to the RTL.
* Idle power is 0.33 points under its limit.
* The coupling report stands in for a crosstalk check, which the sign-off
  does not have. It takes every neighbour as switching at once, at the slow
  corner only.
* The GDS is written with the time of writing in its header, so a lane
  GDS streamed again after the lane's sign-off run leaves that run stale.
  The release runs stream each GDS once.
* The top's extra DRC rules leave 21 raw minimum-area markers, all inside
  the black-boxed lanes' outlines (18 in release 1.3); the sign-off takes
  them as the lanes', whose own run has none. They were not looked into
  further.
* The stricter antenna deck for nets into the lanes was not run, and no
  `--release` run compared this layout with its record.
* Surviving mutants: in the top, the RLS gate enable stuck at 1, which
  changes only clock activity; in the lane's own run, three registers that
  lose their reset (`marker_err`, `write_blocked`, `live_edge4`), which no
  port shows within the bench's runs, and two control terms stuck at 1
  (`~flush` in `live_edge5`, `~sts_init_done` in `run`).

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command on sources and bench at both levels (with coverage and mutants),
the model's tests and a check that the bench vectors are current, the
four-state and latency checks, synthesis, the layout flow of both levels
through detailed routing and the spare stage to GDS, the route check,
early sign-off of the placed layouts, the floorplan, scan, enable and
clock-rule check and the clock-layer check (open, listed in
`signoff/pending`), scan shift simulation of the finished netlists, flat
timing of the finished levels, the idle power check, the coupling check,
every own check's broken-input target, and equivalence of the finished
netlists with the RTL. It ends with a line `N passed, M failed`; a step
that fails but is listed in `signoff/pending` shows as `OPEN`.

Other targets: `make synth`, `make phys` (both levels to GDS through the
spare stage), `make phys-images`, `make spares-image`, `make cases`,
`make bench`, `make count`, `make signoff-lane` and `make signoff-top` for
a whole sign-off run (lane first), `make signoff` for every level rebuilt
to GDS, both runs, the own scripts, the hand-off views and the extra DRC
rules, `make views` and `make views-check` for the hand-off views,
`make coupling-spares` and `make noise-thresholds` for the coupling check
and its bound, `make route-check`, `make clock-layers` and `make
drc-extra`. `make help` lists them.

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow's
IHP platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with pytest and
numpy, `perl`, ngspice for `make noise-thresholds`, the installed `signoff`
command (the project's sign-off), and the synthesis, place-and-route,
simulation and equivalence tools named in `tools/README.rst`, which also
gives their versions and the steps each runs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench and its runner |
| `tests/` | Unit benches and generated bench vectors |
| `model/` | Reference model, vector generator and their tests |
| `constraints/` | SDC for each level and mode |
| `flow/` | Floorplan, grid, scan, clock, routing and view scripts |
| `checks/` | Floorplan, scan, enable and clock-rule check, route check, scan shift, four-state, latency and idle power checks |
| `signoff/` | Sign-off configurations, limits and open items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, RLS schedule, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool invocation and notes |
| `eco/` | Patch of the release 1.1 ECO, built at commit 14c8e3b |
