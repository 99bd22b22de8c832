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

<img src="doc/images/tfb_top_eco_routed.png" width="420" alt="Routed release 1.1 top level with its four lanes">

## Targets and results

The layout and sign-off figures come from `make signoff SIGNOFF_FLAGS=--release`
on commit 7903d1b, run in a clean project checkout from an empty build
folder, with the locked limits compared: every level was rebuilt to GDS,
both whole sign-off runs end `SIGNOFF PASS` with `--release`, their figures
match the record in `runs/signoff.csv`, and the own scripts pass. Its
summary is quoted below (`runs/release-1.0.rst`). Figures of own checks
name their run in `runs/`. Later commits add the release 1.1 ECO and a
bench run, and change no release 1.0 RTL, layout script or constraint.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS | PASS with `--release`, `tfb_lane` 29 checks, `tfb_top` 31 checks | whole runs, `runs/release-1.0.rst` |
| Throughput | >= 508.6 MS/s per plane | 508.6 (4.000 kick pairs per cycle) | sign-off goal `throughput_msps` |
| ADC pins to DAC pins | <= 12 cycles | 12 | bench, and `make latency` (impulses, 8 of 8) |
| RLS identification in closed loop | D within 5% of B^-1 | every start that damps the loop, 27 of 36 table cases (section 6.10) | `model/convergence.py` |
| Setup, slow corner, both modes | >= 0 ns | lane +0.503, top +0.283, flat +0.170 | sign-off `slack`; `make flat-timing-signoff` |
| Hold, fast corner, both modes | >= 0 ns | lane +0.081, top +0.072, flat +0.058 (scan shift +0.024) | sign-off `slack`; `make flat-timing-signoff` |
| Clock insertion delay | <= 5.1 ns | 2.76 ns slow, 1.22 ns fast (latest register) | `make flat-timing-signoff` |
| Skew across lanes and top | <= 0.8 ns | 0.33 ns slow, 0.15 ns fast | `make flat-timing-signoff` |
| Lane clock pin spread | <= 0.25 ns | 0.004 ns slow, 0.005 ns fast | `make flat-timing-signoff` |
| Regional gate enables | met at both corners | worst +1.89 ns slow, +0.67 ns fast | `make flat-timing-signoff` |
| Idle standard-cell power | <= 15% of full load | 14.65% (30.20 against 206.06 mW) | `make idle-power` |
| Static IR drop per rail | <= 1.5% lane, 1.5% top | lane 0.11%, top 0.23% | sign-off `ir` |
| Die area | <= 6,950,500 um2 (frozen outline) | 6.950 mm2 (2946.72 x 2358.72 um) | sign-off goal `die_area_um2` |
| Placed cells, four lanes and top | nearest 136,000 | 135,814 (lane 20,841, top 52,450) | floorplan check |
| Standard-cell utilization | 62% | lane 62.5%, top band 65.4% | floorplan check |
| DRC, LVS, router | clean | clean at both levels; the top's extra rules pass in sign-off, with 6 raw markers inside the black-boxed lanes, whose own runs pass | sign-off `drc`, `lvs`, `routing`; `make drc-extra` |
| Coverage | 90% of lines and branches | lane 100% / 98.4%, top 99.7% / 99.2% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | lane 27 / 18, top 28 / 19 | sign-off `mutants` |
| Scan chains | shift at both levels | 4 lane chains and 20 top chains shift exactly | `make scan-shift-lane scan-shift-top` |
| Outputs after reset | never unknown | no unknown bit in 2,622 samples | `make xcheck` |

```
commit 7903d1bcf557f53e10170c80ff44e243e069e7d3
PASS   phys                     95 s  build/signoff_all/phys.log
PASS   signoff-lane           1724 s  build/signoff_all/signoff-lane.log
PASS   signoff-top            2080 s  build/signoff_all/signoff-top.log
PASS   flat-timing-signoff      22 s  build/signoff_all/flat-timing-signoff.log
PASS   scan-shift-lane           3 s  build/signoff_all/scan-shift-lane.log
PASS   scan-shift-top           15 s  build/signoff_all/scan-shift-top.log
PASS   idle-power              334 s  build/signoff_all/idle-power.log
PASS   xcheck                    0 s  build/signoff_all/xcheck.log
PASS   latency                   1 s  build/signoff_all/latency.log
PASS   floorplan-check           4 s  build/signoff_all/floorplan-check.log
PASS   equiv-lane                5 s  build/signoff_all/equiv-lane.log
PASS   equiv-top                40 s  build/signoff_all/equiv-top.log
overall PASS
```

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

## Release 1.1

Release 1.1 is a functional ECO on the routed release 1.0 top, which stays
described and buildable below. It adds a motion floor to the RLS engine
(specification, section 6.6): an update whose motion lies below the floor in
both planes is skipped and counted, so that a slot without a bunch no longer
runs its matrix to saturation on the probe alone. The new `MOTION_FLOOR`
register (0x038, reset 16, used limited to `A/2`) and `SKIP_MOTION` counter
(0x034) are in the interface description. The lanes do not change. The fix
was chosen in the reference model against a start of the covariance near its
bound (`runs/eco-motion-floor.rst`), and reviewed against the requirements
(review cases E1 to E5).

The ECO is `make eco-phys` (`flow/eco.mk`): `eco/release-1.1.patch`
applied to a copy of the sources, synthesis of the patched RTL, the changed
registers' cones brought into the routed top database, dead logic swept,
new cells placed with the kept cells locked, incremental global route, the
router's ECO pass, antennas, fill and extraction (`runs/eco-release-1.1.rst`).
It adds 37 registers and 453 gates, removes 243 cells, and moves no kept
cell. `signoff/tfb_top_eco.toml` signs it off with the top's locked limits,
a `[frozen]` table against the release 1.0 database and the ECO's own size
goals, and `make signoff` rebuilds release 1.0, applies the ECO and signs off
the lane, the 1.0 top and the ECO top, with the own scripts on both tops.

Release 1.1 is not signed off yet. `make signoff SIGNOFF_FLAGS=--release`
on commit e3ae9d7, from an empty build folder, gave `SIGNOFF PASS` for the
lane and the 1.0 top, and for the ECO top 31 passed checks and one failed:
`record`, because its rows in `runs/signoff.csv` came from partial runs
(throughput missing, and power recorded as 103.56 mW where the whole run
measures 294.81 mW). Every own script passed, on both tops
(`runs/release-1.1.rst`). The item stands in `signoff/pending`; a whole
`--record` run of `signoff/tfb_top_eco.toml` and a new release run are the
next work. The hand-off views of the ECO top (`make views-eco`) stop at their input
check, because the sign-off report's relative paths do not resolve inside
the patched copy; they are not built or checked yet.

| Release 1.1 top | Specification | Measured (commit e3ae9d7) |
|---|---|---|
| Sign-off | SIGNOFF PASS | 31 checks pass, `record` fails (listed) |
| ECO size | goals set from the patch | 564 cells added, 243 removed, 0 resized, 0 moved, 1,432 nets rerouted |
| Setup / hold, sign-off | >= 0 ns | +0.283 / +0.091 ns |
| Flat setup / hold, func | >= 0 ns | +0.175 slow / +0.059 fast |
| Insertion, skew, lane pin spread | 5.1, 0.8, 0.25 ns | 2.81, 0.38, 0.004 ns |
| Idle standard-cell power | <= 15% | 14.72% (30.39 against 206.51 mW) |
| IR drop | <= 1.5% | 0.12% VDD, 0.23% VSS |
| Mutants, coverage | 85% / 70%, 90% | 28 of 30, 20 of 20; 99.75% lines, 99.26% branches |
| Equivalence | proved | sign-off `equiv`, and `make equiv-eco` |

## Release 1.0

Release 1.0 is commit 7903d1b: `signoff run --release` passes at both
levels on it, with `signoff/pending` empty, in the run quoted above.
The tools that the project needs, with their versions and the steps each
runs, are in `tools/README.rst`.

Closed: the specification, interface and review table in `doc/`, the
bit-exact reference model with its closed-loop beam in `model/`, the RTL
at full size with `FIR_TAPS` = 3, the self-checking testbench (18 runs,
matched against the model's vectors bit for bit, one of them in closed
loop), synthesis and equivalence of both levels with the RTL, floorplans
by query, scan chains stitched by location, the lane's tree and the top's
trunk, routing to GDS at both levels, whole sign-off runs that pass with
`--release` at both levels on one commit, flat timing across the lane
boundary in both modes at both corners, the project's own clock, scan
shift, four-state, latency and idle power checks, each seen to fail on a
broken input, `make signoff`, and the hand-off views with their timing
model checked against sign-off. The kit's extra DRC rules on the final
top pass in sign-off; six raw minimum-area markers lie inside the
black-boxed lanes, whose own runs with those rules pass
(`runs/drc-extra.rst`).

Open and weak points:

* Nine of the 36 convergence cases do not converge. In each the start
  matrix inverts a plane or over-drives the loop, the motion grows by 1.2
  to 3.5 per turn and saturates the ADC before the probe can identify
  anything. The model keeps them as strict expected failures, as it keeps
  the two scenarios of case R1, whose start inverts both planes, and a slot
  empty from reset, whose matrix runs to saturation under the weak initial
  prior before the exponent bound acts.
* Surviving mutants, each listed with its reason in
  `runs/probe-signoff.rst`: in the top, the RLS gate enable stuck at 1
  (only clock activity) and an equivalent comparator bit in the lane
  input. In the lane's own run, three registers that lose their reset and
  two flush and initialisation terms, which no port shows within the
  bench's runs. The top's third survivor of the release run, the
  `obs_valid` flush of lane 0, is caught since by the bench run
  `realign_counts`, which counts `UPDATES` and every skip counter exactly
  against the schedule through a realignment during adaptation; it sees
  the one count that the mutant moves from `SKIP_VALID` to `UPDATES`.
* The sign-off's `rtl` check is not a full proof: 443 of 6,033 compare
  points in the lane and 474 of 25,852 in the top rest on 20,000 random
  cycles. The project's own equivalence runs prove both netlists equal to
  the RTL.
* Idle power is 0.35 points under its limit. Flat hold in scan shift is
  +0.024 ns at the fast corner, on the path from the `scan_in[16]` port to
  the first flop of its chain, with the input's minimum delay taken as 0
  after the clock's insertion; the chip's scan source adds to it.
* The stricter antenna deck for nets into the lanes was not run, and the
  unit benches in `tests/unit/` run in the simulator only, by hand.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command on sources and bench at both levels (with coverage and mutants),
the model's tests and a check that the bench vectors are current, the
four-state and latency checks, synthesis, the layout flow of both levels
through detailed routing to GDS, early sign-off of the placed layouts, the
floorplan and scan check, scan shift simulation of both routed netlists,
flat timing, the idle power check, every own check's broken-input target,
and equivalence of the netlists with the RTL. It ends with a line
`N passed, M failed`.

Other targets: `make synth`, `make phys`, `make phys-images`,
`make cases`, `make bench`, `make count`, `make flat-timing-signoff`
after the whole runs, `make signoff-lane` or `make signoff-top` for a
whole sign-off run (lane first), `make signoff` for every level rebuilt to
GDS with both runs and the own scripts, `make views` and `make views-check`
for the hand-off views, and `make drc-extra` for the kit's extra DRC
rules on the top. `make help` lists them.

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow's
IHP platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with pytest, the
installed `signoff` command (the project's sign-off), and the synthesis,
place-and-route, simulation and equivalence tools named in
`tools/README.rst`, which also gives their versions and the steps each runs.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | Top-level testbench and its runner |
| `tests/` | Unit benches and generated bench vectors |
| `model/` | Reference model, vector generator and their tests |
| `constraints/` | SDC for each level and mode |
| `flow/` | Floorplan, grid, scan, clock, routing and view scripts |
| `checks/` | Floorplan and scan check, scan shift, four-state, latency and idle power checks |
| `signoff/` | Sign-off configurations, limits and open items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, RLS schedule, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool invocation and notes |
