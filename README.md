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

<img src="doc/images/tfb_top_spares_placed.png" width="420" alt="Release 1.6 top level: four lanes, the band with its covariance banks, and the spare clusters in red">

## Targets and results

Release 1.7 (commit 0977799) changes the RLS engine of the top. Its whole
sign-off run, `make signoff SIGNOFF_FLAGS=--record` in a clean checkout
from an empty build folder (`runs/release-1.7.rst`), laid out both levels,
passed the router's reports, and ended both levels with `SIGNOFF PASS`:
the lane with 28 checks (figures equal to release 1.6), the top with 30
(setup +0.307 ns, hold +0.086 ns, coverage 99.1% / 98.3%, mutants 29 of 30
and 20 of 20, IR 0.25%). Flat timing (+0.269 / +0.076 ns, insertion 2.81 /
1.22 ns, skew 0.32 / 0.13 ns) and scan shift passed too. The run's later
steps (idle power, coupling, four-state, latency, floorplan and clock-layer
checks, equivalence, hand-off views and the kit's extra DRC rules) had not
finished when this text was written, so release 1.7 is not yet signed off
in one whole run. `bash .ci/run` on the same commit passed 33 steps and
failed one, the broken-input test of the lane's equivalence run, whose
expected message commit 7995ad9 corrects. The last release signed off in
one whole run is release 1.6, from `make signoff SIGNOFF_FLAGS=--release`
on commit ced8aaa (`runs/release-1.6.rst`). The figures below are those of
release 1.6, with the model's figures of release 1.7.

| Target | Specification | Measured, release 1.6 | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `tfb_lane` PASS, 29 checks; `tfb_top` PASS, 31 checks, both under `--release`, in one `make signoff` run | `runs/release-1.6.rst` |
| Throughput | >= 508.6 MS/s per plane | 508.65 (4.000 kick pairs per cycle) | sign-off goal `throughput_msps` |
| ADC pins to DAC pins | <= 12 cycles | 12 | bench, and `make latency` (impulses, 8 of 8) |
| RLS identification | D within 5% of B^-1 | every start that damps the loop, 30 of 36 table cases within 16,000 turns (section 6.10); in the model's noise draws every slot of the damped closed-loop cases of `[0 1; -1 0]` and `diag(1, -1)` within 5% by turn 3,033 (nine draws) and 2,595 (four), no bunch beyond the ADC range; `[0 1.5; -0.6 0]` (W2) no bunch beyond the range in 32 draws and every slot within 5% in 31, by turn 2,140; `[-0.25 0.5; -0.5 -0.25]` at `A = 64` by turn 666 (four draws) | `model/convergence.py`, `model/slot_sweep.py`, `runs/initial-word-floor.rst` |
| Setup, slow corner, both modes | >= 0 ns | lane +0.501, top +0.291, flat +0.201 | sign-off `slack`; `make flat-timing-spares` |
| Hold, fast corner, both modes | >= 0 ns | lane +0.116, top +0.082, flat +0.074 (scan shift +0.074) | sign-off `slack`; `make flat-timing-spares` |
| Clock insertion delay | <= 5.1 ns | 2.81 ns slow, 1.22 ns fast (latest register) | `make flat-timing-spares` |
| Skew across lanes and top | <= 0.8 ns | 0.33 ns slow, 0.14 ns fast | `make flat-timing-spares` |
| Lane clock pin spread | <= 0.25 ns | 0.013 ns slow, 0.012 ns fast | `make flat-timing-spares` |
| Regional gate enables | met at both corners | worst +5.20 ns setup, +0.42 ns hold | `make flat-timing-spares` |
| Enable registers beside their gates | placed beside the gate (specification, section 10.2) | 22.8 um lane, 10.0 and 12.3 um at the ADC and RLS gates (30 um allowed) | `make floorplan-check` |
| Clock rule and layers | double width and spacing on Metal5 and TopMetal1 (section 10.3) | rule on all 254 trunk and tree nets; 91.2% of their wire on those layers (90% asked) | `make floorplan-check`, `make clock-layers` |
| Idle standard-cell power | <= 15% of full load | 14.62% (30.51 against 208.76 mW) | `make idle-power-spares` |
| Static IR drop per rail | <= 1.5% lane, 1.5% top | lane 0.08% VDD, 0.11% VSS; top 0.13% VDD, 0.22% VSS | sign-off `ir` |
| Die area | <= 6,950,500 um2 | 6.950 mm2 (2946.72 x 2358.72 um) | sign-off goal `die_area_um2` |
| Spare cells | about 2% of each level (section 12) | lane 420 (2.0%), top 1,438 (2.5%); every cell within 180.2 um of a complete cluster (200 allowed) | spare stage report |
| Standard-cell utilization | 62% | 62.5% lane, 64.9% die after placement; top 69.38% before the spare stage, 71.20% after | floorplan check, spare stage report |
| Control-net coupling | within 0.40 of the supply (section 13) | no net over it: worst 0.35 lane, 0.35 top | `make coupling-spares` |
| Router, DRC, LVS | clean | no router violation or unwired net at either level; sign-off DRC and LVS clean | `make route-check`; sign-off `routing`, `drc`, `lvs` |
| Coverage | 90% of lines and branches | lane 100% / 98.4%, top 99.1% / 98.3% | sign-off `coverage` |
| Mutants | 85% of all, 70% in control | lane 27 of 30 / 18 of 20, top 29 of 30 / 20 of 20 | sign-off `mutants` |
| Scan chains | shift at both levels | 16 lane chains of 382 or 383 flops and 4 top chains of 2,047 or 2,048 shift exactly | `make scan-shift-lane-spares scan-shift-spares` |
| Outputs after reset | never unknown | no unknown bit in 2,622 samples (RTL) | `make xcheck` |
| Equivalence | proved | both finished netlists proved equal to the RTL (lane 5 s, top 16 s); sign-off `equiv` proves both equal to their synthesis | `make equiv-spares-lane equiv-spares-top` |
| Hand-off views | timed within 20 ps of sign-off | every group of both modes and corners within 6.8 ps | `make views-check` |
| Extra DRC rules of the kit | clean | lane: every raw report empty; top: sign-off DRC passes, with 18 raw minimum-area markers (Metal2 to Metal5), all inside the black-boxed lanes' outlines | `make drc-extra` |

The run's summary:

```
commit ced8aaa146279b1911cf787cf9412cc3490dcdd3
PASS   phys                      101 s  build/signoff_all/phys.log
PASS   route-check                 5 s  build/signoff_all/route-check.log
PASS   signoff-lane             2083 s  build/signoff_all/signoff-lane.log
PASS   signoff-top              2981 s  build/signoff_all/signoff-top.log
PASS   flat-timing-spares         17 s  build/signoff_all/flat-timing-spares.log
PASS   scan-shift-lane-spares      2 s  build/signoff_all/scan-shift-lane-spares.log
PASS   scan-shift-spares          10 s  build/signoff_all/scan-shift-spares.log
PASS   idle-power-spares         240 s  build/signoff_all/idle-power-spares.log
PASS   coupling-spares            10 s  build/signoff_all/coupling-spares.log
PASS   xcheck                      0 s  build/signoff_all/xcheck.log
PASS   latency                     1 s  build/signoff_all/latency.log
PASS   floorplan-check            11 s  build/signoff_all/floorplan-check.log
PASS   clock-layers                7 s  build/signoff_all/clock-layers.log
PASS   equiv-spares-lane           5 s  build/signoff_all/equiv-spares-lane.log
PASS   equiv-spares-top           16 s  build/signoff_all/equiv-spares-top.log
PASS   views                     254 s  build/signoff_all/views.log
PASS   views-check                 4 s  build/signoff_all/views-check.log
PASS   drc-extra                2853 s  build/signoff_all/drc-extra.log
overall PASS
```

## Release 1.7

Release 1.7 widens the deferral of first steps from the initial covariance
word (specification, section 6.6; `runs/initial-word-floor.rst`). Release
1.6 deferred an update of the initial word with alpha below lambda/4 only
where `Q` would grow. A negative step that kept `Q` was taken at once, and
for `[0 1.5; -0.6 0]` (review case W2) a sample whose noise had carried the
vertical motion below the floor could take `D` from `I` to saturation and
drive the damped loop out of the ADC range. Such an update is now deferred
as well: where the motion misses the floor in a plane, alpha is negative
and `2 |b'phi| < (|b_h| + |b_v|) max |phi|`, whatever `Q` does. A negative
step whose motion follows the probe, as for `-I`, is still taken at once,
and with the floor met in both planes the growth test of release 1.6
decides as before.

In the model's W2 sweep over all 1,984 slots no bunch leaves the ADC range
in any of 32 noise draws (one bunch in one of the eight draws of release
1.6), and in 31 of them every slot comes within 5% of `B^-1`, the last by
turn 998 to 2,140. The other cases of the model keep their figures: the
slot sweeps of the pure coupling, `diag(1, -1)`, the open loop and
`[-0.25 0.5; -0.5 -0.25]` at `A = 64`, and the convergence table, whose
count of every case over seeds 1 to 20 is unchanged (646 of 720, 567 in
release 1.1).

The engine adds a second compare beside the gain test and carries the
motion flag three stages further, five flip-flops (8,196 registers in the
top), and the die is 64.97% used after placement. The lane is unchanged.
New tests: the model's W2 sweep at seed offset 20,000, which the release
1.6 model fails, worked updates of the deferred and the taken negative
steps, the bench run `prior_unequal_noise` (seed 42, with which the
release 1.6 engine puts 193 plant samples beyond the ADC range), and a
second run of the RLS unit bench with the motion floor at 16.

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

Release 1.6 (layout from commit ced8aaa, hand-off views at d90d7a3)
deferred an update of the initial word whose alpha is below lambda/4 and
whose `Q` would grow, with the count in `M21`, so that a negative step just
above -1 no longer saturated `D` in W2; one bunch of 1,984 still left the
range in one of eight draws (`runs/initial-word-deferral.rst`,
`runs/release-1.6.rst`). Release 1.5 (layout from commit 03137c5, whose top record was renewed at
a2c8b06) put the top's trunk and tree on Metal5 and TopMetal1 by moving
their guides after global routing (91.4% of their wire), and kept the gain
test's product as a net so that the finished top is proved equal to the RTL
(`runs/layout-1.5.rst`, `runs/release-1.5.rst`). Release 1.4 (layout from
commit 362e135) added the gain test of a weak word (specification, section
6.5, step 7) for responses with `z'Bz = 0`, whose first steps from the
initial word had saturated `D` and driven damped loops out of the ADC range
(`runs/weak-word-step.rst`, `runs/release-1.4.rst`).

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
those releases' hand-off views run at commit 14c8e3b. Release 1.4 passed
the sign-off at both levels, the top in a run of its own after the release
run's top failed the bench's run count. The hand-off views of releases 1.3,
1.4 and 1.5 are made at commits 0ac5efe, bd22113 and 7591b23.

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
four-state, latency, idle power, coupling, floorplan, clock-layer and
route checks, each seen to fail on a broken input, the trunk and tree on
Metal5 and TopMetal1, the proof of both finished levels against the RTL,
the hand-off views with their timing model checked against sign-off, the
two RLS repairs of release 1.3, the weak word's gain test of release 1.4
and the deferral of initial-word steps of releases 1.6 and 1.7, with their
model, unit and bench tests.

Open and weak points:

* Release 1.7 is not signed off in one whole run. Its `make signoff` run
  on commit 0977799 passed the layout, the router's reports, both levels'
  sign-off, flat timing and scan shift; its remaining own scripts, the
  hand-off views and the kit's extra DRC rules had not finished
  (`runs/release-1.7.rst`). The sign-off runs took 5,179 s (lane) and
  7,477 s (top), against 2,083 and 2,981 s in release 1.6. CI ran the own
  scripts on the same layout and passed them, after the fix of one
  broken-input test. The hand-off views and the integration notes are
  those of release 1.6.
* Review case W2 is not closed in every noise draw. With
  `B = [0 1.5; -0.6 0]` and `T(0) = -0.5 I` no bunch of the model leaves
  the ADC range in 32 draws, but in one of them slot 1783 ends 1.44 from
  `B^-1` with its bunch in range: a first sample with alpha 0.31 grows `Q`
  to `E = 1` at the weak word's lambda/2 with `D` kept, and the next
  sample, with alpha -2.87 from that word, saturates `D` (release 1.6 does
  the same). The bench run `prior_unequal` with the bench's seed 39 puts
  six plant samples beyond the ADC range on this engine and on release 1.6;
  its cause was not traced. With `[0 1.5; -0.75 0]` 3, 2, 1 and 0 bunches
  of 1,984 leave the range in four model draws, as in release 1.6, and the
  one traced takes the same path. Two rules against that path, skipping a
  negative step of a grown weak word and deferring the growing first step
  below lambda/2, lost table runs or moved the loss to the next step
  (`runs/initial-word-floor.rst`).
* A response whose probe response stays below the motion floor in one plane
  for every sign pair, such as `[-0.25 0.5; -0.5 -0.25]` at `A = 32`,
  mostly keeps its initial word, with `SKIP_ALPHA` counting its updates,
  and a slot starts only where noise carries the low plane over the floor
  (one slot in two of four model draws); it needs `A = 64` (review case
  W3, specification section 6.6). With `B = [1 0.6; 0.6 1]` the floor skips one
  sign pair's samples and no slot converges, and at `A = 16` an empty
  slot's 2 LSB rms of noise moves `D` to saturation (W5); both hold since
  release 1.3.
* Identification from the initial word is slower than in release 1.3 in
  open loop (1,913 turns for the last slot against 1,471), and one seed-1
  case of the convergence table that release 1.3 brought within 5%
  (`diag(1, -1)`, `I`, `-0.5/-0.25`) no longer converges. Its start makes
  the vertical loop grow, and release 1.3 damped it only through the first
  update from the initial word, the step that the gain test now holds; a
  test at 0.12 keeps the case but puts bunches of the closed-loop cases
  beyond the ADC range again.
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
  `prior_response`, `prior_closed_loop`, `prior_unequal` and
  `prior_inverted` are statistical, taken from the model's figures with
  margin.
* The bench runs `prior_unequal` and `prior_unequal_noise` (review case
  W2 over every slot) cover 300 turns, not the 4,000 of the model's sweep.
  Over the bench's seeds 17 to 136, `prior_unequal` fails with one (39) on
  this engine and with eight on the release 1.6 engine; `prior_unequal_noise`
  runs seed 42, which fails on release 1.6. `prior_inverted` passes on the
  release 1.5 engine too, since case W3 is met by the stated amplitude, not
  by a change of the engine.
* The RLS drain figure of specification section 6.7 after the write-back
  moved to edge 43 was derived from the RTL, not simulated again.
* The unit benches `lane_tb`, `apb_tb` and `merge_tb` in `tests/unit/` run
  by hand, outside CI; `rls_tb` runs in CI as `make rls-unit`.
* The sign-off's `rtl` check is not a full proof; some compare points rest
  on random cycles. The project's own equivalence runs prove the netlists
  equal to the RTL.
* Idle power is 0.38 points under its limit.
* The coupling report stands in for a crosstalk check, which the sign-off
  does not have. It takes every neighbour as switching at once, at the slow
  corner only.
* The GDS is written with the time of writing in its header, so a lane
  GDS streamed again after the lane's sign-off run leaves that run stale.
  The release runs stream each GDS once.
* The top's extra DRC rules leave 18 raw minimum-area markers (Metal2 to
  Metal5), all inside the black-boxed lanes' outlines (16 in release 1.5);
  the sign-off takes them as the lanes', whose own run has none. They were
  not looked into further.
* The stricter antenna deck for nets into the lanes was not run.
* Surviving mutants: in the top, the RLS gate enable stuck at 1, which
  changes only clock activity; in the lane's own run, three registers that
  lose their reset (`marker_err`, `write_blocked`, `live_edge4`), which no
  port shows within the bench's runs, and two control terms stuck at 1
  (`~flush` in `live_edge5`, `~sts_init_done` in `run`).

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command on sources and bench at both levels (with coverage and mutants),
the model's tests and a check that the bench vectors are current, the RLS
unit bench against the model's update vectors, every run of the top-level
bench (`make bench`, with the long runs over every slot that the sign-off
bench leaves out), the
four-state and latency checks, synthesis, the layout flow of both levels
through detailed routing and the spare stage to GDS, the route check,
early sign-off of the placed layouts, the floorplan, scan, enable and
clock-rule check and the clock-layer check, scan shift simulation of the finished netlists, flat
timing of the finished levels, the idle power check, the coupling check,
every own check's broken-input target, and equivalence of the finished
netlists with the RTL. It ends with a line `N passed, M failed`; a step
that fails but is listed in `signoff/pending` shows as `OPEN`.

Other targets: `make synth`, `make phys` (both levels to GDS through the
spare stage), `make phys-images`, `make spares-image`, `make cases`,
`make bench`, `make rls-unit`, `make count`, `make signoff-lane` and `make signoff-top` for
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
