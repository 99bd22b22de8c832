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

The block as shipped is release 1.1, a functional ECO on the routed release
1.0 top (below). Its figures come from `make signoff SIGNOFF_FLAGS=--release`
on commit a0d93c7, run in a clean project checkout from an empty build
folder, with the locked limits compared: every level of release 1.0 was
rebuilt to GDS and the ECO applied to the routed top, the whole sign-off runs
of the lane, the 1.0 top and the ECO top end `SIGNOFF PASS` with
`--release`, their figures match the record in `runs/signoff.csv`, and the
own scripts and the hand-off views' check pass. Its summary is quoted below
(`runs/release-1.1.rst`). Figures of own checks name their run in `runs/`.
Where the ECO changes a figure, release 1.0's stands in the release 1.0
section.

| Target | Specification | Measured, release 1.1 | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS with `--release`: `tfb_lane` 29 checks, `tfb_top_eco` 32 (and the 1.0 `tfb_top` 31) | whole runs, `runs/release-1.1.rst` |
| Throughput | >= 508.6 MS/s per plane | 508.65 (4.000 kick pairs per cycle) | sign-off goal `throughput_msps` |
| ADC pins to DAC pins | <= 12 cycles | 12 | bench, and `make latency-eco` (impulses, 8 of 8) |
| RLS identification in closed loop | D within 5% of B^-1 | every start that damps the loop, 28 of 36 table cases (section 6.10); an empty slot stays bounded (section 6.6) | `model/convergence.py`, `runs/eco-motion-floor.rst` |
| Setup, slow corner, both modes | >= 0 ns | lane +0.503, top +0.283, flat +0.175 | sign-off `slack`; `make flat-timing-eco` |
| Hold, fast corner, both modes | >= 0 ns | lane +0.081, top +0.091, flat +0.059 (scan shift +0.059) | sign-off `slack`; `make flat-timing-eco` |
| Clock insertion delay | <= 5.1 ns | 2.81 ns slow, 1.22 ns fast (latest register) | `make flat-timing-eco` |
| Skew across lanes and top | <= 0.8 ns | 0.38 ns slow, 0.15 ns fast | `make flat-timing-eco` |
| Lane clock pin spread | <= 0.25 ns | 0.004 ns slow, 0.005 ns fast | `make flat-timing-eco` |
| Regional gate enables | met at both corners | worst +1.89 ns slow, +0.67 ns fast | `make flat-timing-eco` |
| Idle standard-cell power | <= 15% of full load | 14.72% (30.39 against 206.51 mW) | `make idle-power-eco` |
| Static IR drop per rail | <= 1.5% lane, 1.5% top | lane 0.11%, top 0.12% VDD, 0.23% VSS | sign-off `ir` |
| Die area | <= 6,950,500 um2 (frozen outline) | 6.950 mm2 (2946.72 x 2358.72 um), outline and pins frozen by the ECO | sign-off goal `die_area_um2`, `frozen` |
| Placed cells, four lanes and top | nearest 136,000 | 136,135 (lane 20,841, top 52,771: 52,450 placed in 1.0, 564 added and 243 removed by the ECO) | floorplan check, sign-off `frozen` |
| Standard-cell utilization | 62% | lane 62.5%, top band 65.4% at placement (release 1.0) | floorplan check |
| DRC, LVS, router | clean | clean at both levels; the kit's extra DRC rules ran on the release 1.0 top only | sign-off `drc`, `lvs`, `routing`; `runs/drc-extra.rst` |
| Coverage | 90% of lines and branches | lane 100% / 98.4%, top 99.75% / 99.26% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | lane 27 / 18, top 28 / 20 | sign-off `mutants` |
| Scan chains | shift at both levels | 4 lane chains and 20 top chains shift exactly, 37 new flops in chains 18 and 19 | `make scan-shift-lane scan-shift-eco` |
| Outputs after reset | never unknown | no unknown bit in 2,622 samples (RTL) | `make xcheck-eco` |
| Hand-off views | timed within 20 ps of sign-off | every group within 20 ps, both modes, slow and fast | `make views-check` |

```
commit a0d93c7db6392c469ba37434ccdb67c5944975a4
PASS   phys                     85 s  build/signoff_all/phys.log
PASS   eco-phys                 72 s  build/signoff_all/eco-phys.log
PASS   signoff-lane           1649 s  build/signoff_all/signoff-lane.log
PASS   signoff-top            1759 s  build/signoff_all/signoff-top.log
PASS   signoff-eco            1878 s  build/signoff_all/signoff-eco.log
PASS   flat-timing-signoff      13 s  build/signoff_all/flat-timing-signoff.log
PASS   flat-timing-eco          12 s  build/signoff_all/flat-timing-eco.log
PASS   scan-shift-lane           2 s  build/signoff_all/scan-shift-lane.log
PASS   scan-shift-top            8 s  build/signoff_all/scan-shift-top.log
PASS   scan-shift-eco            8 s  build/signoff_all/scan-shift-eco.log
PASS   idle-power              187 s  build/signoff_all/idle-power.log
PASS   idle-power-eco          196 s  build/signoff_all/idle-power-eco.log
PASS   xcheck                    1 s  build/signoff_all/xcheck.log
PASS   xcheck-eco                1 s  build/signoff_all/xcheck-eco.log
PASS   latency                   1 s  build/signoff_all/latency.log
PASS   latency-eco               1 s  build/signoff_all/latency-eco.log
PASS   floorplan-check           3 s  build/signoff_all/floorplan-check.log
PASS   eco-frozen-check          1 s  build/signoff_all/eco-frozen-check.log
PASS   equiv-lane                5 s  build/signoff_all/equiv-lane.log
PASS   equiv-top                28 s  build/signoff_all/equiv-top.log
PASS   equiv-eco                31 s  build/signoff_all/equiv-eco.log
PASS   views                   445 s  build/signoff_all/views.log
PASS   views-check               6 s  build/signoff_all/views-check.log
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

Release 1.1 is signed off: `make signoff SIGNOFF_FLAGS=--release` on commit
a0d93c7, from an empty build folder, gave `SIGNOFF PASS` for the lane, the
1.0 top and the ECO top, every own script on both tops passed, and the
hand-off views of both releases were built and checked (`runs/release-1.1.rst`).
The ECO's figures are in the targets table above and in the table below;
its hand-off views are `make views-eco` (`build/eco/views/`, with copies of
the lane's views), which `make views` builds beside release 1.0's.

| Release 1.1 top | Goal or limit | Measured (commit a0d93c7) |
|---|---|---|
| Sign-off | SIGNOFF PASS | PASS with `--release`, 32 checks |
| ECO size | goals set from the patch: 600, 300, 10, 0, 1,500 | 564 cells added, 243 removed, 0 resized, 0 moved, 1,432 nets rerouted |
| Setup / hold, sign-off | >= 0 ns | +0.283 / +0.091 ns |
| Flat setup / hold, func | >= 0 ns | +0.175 slow / +0.059 fast |
| Mutants, coverage | 85% / 70%, 90% | 28 of 30, 20 of 20; 99.75% lines, 99.26% branches |
| Equivalence | proved | sign-off `equiv`, and `make equiv-eco` |

## Release 1.0

Release 1.0 is commit 7903d1b: `make signoff SIGNOFF_FLAGS=--release` on
it, in a clean checkout from an empty build folder, ended `SIGNOFF PASS` at
both levels with `signoff/pending` empty (`runs/release-1.0.rst`), and
`make` still rebuilds its database: the release 1.1 runs rebuild it before
the ECO, and sign off the 1.0 top again. Its top's figures that the ECO
changed: sign-off hold +0.072 ns; flat setup +0.170 ns slow, hold +0.058 ns
fast, and +0.024 ns in scan shift, on the path from the `scan_in[16]` port
to the first flop of its chain (the ECO's hold repair padded it); insertion
2.76 ns, skew 0.33 ns; idle power 14.65% (30.20 against 206.06 mW);
coverage 99.7% / 99.2%, mutants 28 of 30 and 19 of 20 in its release run
(20 of 20 with the later bench run `realign_counts`); 27 of 36 convergence
cases. Its summary:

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

The tools that the project needs, with their versions and the steps each
runs, are in `tools/README.rst`.

Closed: the specification, interface and review table in `doc/`, the
bit-exact reference model with its closed-loop beam in `model/`, the RTL
at full size with `FIR_TAPS` = 3, the self-checking testbench (matched
against the model's vectors bit for bit, one run in closed loop),
synthesis and equivalence of both levels with the RTL, floorplans by query,
scan chains stitched by location, the lane's tree and the top's trunk,
routing to GDS at both levels, flat timing across the lane boundary in both
modes at both corners, the project's own clock, scan shift, four-state,
latency and idle power checks, each seen to fail on a broken input, the
hand-off views with their timing model checked against sign-off, and for
release 1.1 the motion floor in the model, specification and interface,
its review, the scripted ECO on the routed top with its frozen check and
equivalence proofs, and `make signoff` over both releases. The kit's extra
DRC rules on the release 1.0 top pass in sign-off; six raw minimum-area
markers lie inside the black-boxed lanes, whose own runs with those rules
pass (`runs/drc-extra.rst`). They were not run on the ECO top.

Open and weak points:

* Review case E1 of the motion floor is open: one noise sample above the
  floor still meets the weak prior and moves `D` by about 1024 (about
  1e-7 of updates at 2 LSB rms of ADC noise, 5e-4 at 3). The model keeps it
  as a strict expected failure, and the specification (section 6.6) states
  the limit.
* Eight of the 36 convergence cases do not converge within the table's
  16,000 turns. One of them, diag(1,-1) saturated, converges at 16,260. In
  the others the start matrix inverts a plane or over-drives the loop, the
  motion grows by 1.2 to 3.5 per turn and saturates the ADC before the
  probe can identify anything. The model keeps them as strict expected
  failures, as it keeps the two scenarios of case R1, whose start inverts
  both planes.
* Surviving mutants, each listed with its reason in
  `runs/probe-signoff.rst`: in the top, the RLS gate enable stuck at 1
  (only clock activity) and an equivalent comparator bit in the lane
  input. In the lane's own run, three registers that lose their reset and
  two flush and initialisation terms, which no port shows within the
  bench's runs. The top's `obs_valid` flush of lane 0 is caught by the
  bench run `realign_counts`, which counts `UPDATES` and every skip
  counter exactly against the schedule through a realignment during
  adaptation.
* The sign-off's `rtl` check is not a full proof: 443 of 6,033 compare
  points in the lane and 474 of 25,852 in the top rest on 20,000 random
  cycles. The project's own equivalence runs prove the netlists equal to
  the RTL.
* Idle power is 0.28 points under its limit in release 1.1.
* The flow's crosstalk estimate warns on the `presetn` net ahead of the
  APB reset synchronizer's reset pins (neighbours could move it by 0.67 of
  the supply, in the 1.0 flow and the ECO alike). No limit asks for it,
  the extraction holds no coupling capacitance, and it was not examined
  further.
* The GDS is written with the time of writing in its header, so a stream
  run again gives another file: a lane GDS streamed again after the lane's
  sign-off run leaves that run stale, and the top's run then counts no lane
  power and fails `levels` (seen once, `runs/release-1.1.rst`). The release
  runs stream each GDS once.
* The stricter antenna deck for nets into the lanes was not run, and the
  unit benches in `tests/unit/` run in the simulator only, by hand.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command on sources and bench at both levels (with coverage and mutants),
the model's tests and a check that the bench vectors are current, the
four-state and latency checks, synthesis, the layout flow of both levels
through detailed routing to GDS and the release 1.1 ECO on the routed top,
early sign-off of the placed layouts, the floorplan and scan check, scan
shift simulation of both routed netlists, flat timing, the idle power
check, every own check's broken-input target, equivalence of the netlists
with the RTL, and the four-state, latency and equivalence checks of the
patched RTL. It ends with a line `N passed, M failed`.

Other targets: `make synth`, `make phys`, `make phys-images`,
`make cases`, `make bench`, `make count`, `make flat-timing-signoff`
after the whole runs, `make signoff-lane`, `make signoff-top` or
`make signoff-eco` for a whole sign-off run (lane first), `make eco-phys`
for the ECO, `make signoff` for every level rebuilt to GDS with the ECO,
the three runs, the own scripts and the hand-off views, `make views` and
`make views-check` for the hand-off views of both releases
(`make views-eco` for release 1.1 alone), and `make drc-extra` for the
kit's extra DRC rules on the release 1.0 top. `make help` lists them.

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow's
IHP platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with pytest and
numpy, `patch`, the installed `signoff` command (the project's sign-off),
and the synthesis, place-and-route, simulation and equivalence tools named
in `tools/README.rst`, which also gives their versions and the steps each
runs.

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
