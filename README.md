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

<img src="doc/images/tfb_top_spares_placed.png" width="420" alt="Release 1.2 top level: four lanes, the band with its covariance banks, and the spare clusters in red">

## Targets and results

The block as shipped is release 1.2, which adds spare cells to both levels
of release 1.1 and repairs the coupling on its control nets (below). Its
figures come from `make signoff SIGNOFF_FLAGS=--release` on commit
f553a51, run in a clean project checkout from an empty build folder, with
the locked limits compared: release 1.0 was rebuilt to GDS, the 1.1 ECO
applied, the spare stages run on both levels, both 1.2 levels run through
the sign-off, the own scripts run on the 1.2 top, its hand-off views built
and checked and the kit's extra DRC rules run (`runs/release-1.2.rst`).

Release 1.2 is not signed off. The lane ends `SIGNOFF PASS` with
`--release`. The top passes every check but one of its own ECO goals: the
router moved more neighbours than planned, and 1,097 nets were rerouted
against the goal of 1,000 that was set before the run. The miss is listed
in `signoff/pending`, so the top's release run fails. Every own script
passes. Figures of own checks name their run in `runs/`.

| Target | Specification | Measured, release 1.2 | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `tfb_lane_spares` PASS with `--release`, 31 checks; `tfb_top_spares` fails `--release` on its `nets_rerouted` goal alone, 31 checks pass | whole runs, `runs/release-1.2.rst` |
| Throughput | >= 508.6 MS/s per plane | 508.65 (4.000 kick pairs per cycle) | sign-off goal `throughput_msps` |
| ADC pins to DAC pins | <= 12 cycles | 12 | bench, and `make latency-eco` (impulses, 8 of 8) |
| RLS identification in closed loop | D within 5% of B^-1 | every start that damps the loop, 31 of 36 table cases within 16,000 turns (section 6.10); the first updates from the initial word are written for any response, and an empty slot stays bounded (section 6.6) | `model/convergence.py`, `runs/eco-motion-floor.rst`, `runs/weak-prior-rule.rst` |
| Setup, slow corner, both modes | >= 0 ns | lane +0.498, top +0.283, flat +0.174 | sign-off `slack`; `make flat-timing-spares` |
| Hold, fast corner, both modes | >= 0 ns | lane +0.082, top +0.092, flat +0.060 (scan shift +0.060) | sign-off `slack`; `make flat-timing-spares` |
| Clock insertion delay | <= 5.1 ns | 2.81 ns slow, 1.22 ns fast (latest register) | `make flat-timing-spares` |
| Skew across lanes and top | <= 0.8 ns | 0.38 ns slow, 0.15 ns fast | `make flat-timing-spares` |
| Lane clock pin spread | <= 0.25 ns | 0.004 ns slow, 0.005 ns fast | `make flat-timing-spares` |
| Regional gate enables | met at both corners | worst +1.40 ns slow, +0.57 ns fast | `make flat-timing-spares` |
| Idle standard-cell power | <= 15% of full load | 14.72% (30.40 against 206.57 mW), 0.28 points under the limit | `make idle-power-spares` |
| Static IR drop per rail | <= 1.5% lane, 1.5% top | lane 0.08% VDD, 0.11% VSS; top 0.13% VDD, 0.23% VSS | sign-off `ir` |
| Die area | <= 6,950,500 um2 (frozen outline) | 6.950 mm2 (2946.72 x 2358.72 um), outline and pins unchanged since release 1.0 | sign-off goal `die_area_um2`, `frozen` |
| Placed cells, four lanes and top | nearest 136,000 | 136,135 in release 1.1; release 1.2 adds 581 in each lane and 1,760 in the top, spares and ties included | floorplan check, sign-off `frozen` |
| Standard-cell utilization | 62% | 62.5% lane, 65.4% band at placement (release 1.0); 65.41% lane and 69.01% top after the spares | floorplan check, `runs/spares-release-1.2.rst` |
| Control-net coupling | within 0.40 of the supply (specification, section 13) | no net over it: worst 0.39 in the lane and the top | `make coupling-spares` |
| DRC, LVS, router | clean | clean at both levels; the kit's extra rules passed at both levels in the release run, the top with the six raw minimum-area markers inside the black-boxed lanes that release 1.0 had | sign-off `drc`, `lvs`, `routing`; `make drc-extra-spares` |
| Coverage | 90% of lines and branches | lane 100% / 98.4%, top 99.75% / 99.26% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | lane 27 / 18, top 28 / 20 | sign-off `mutants` |
| Scan chains | shift at both levels | 4 lane chains and 20 top chains shift exactly; the tied spare flops stay off them | `make scan-shift-lane-spares scan-shift-spares` |
| Outputs after reset | never unknown | no unknown bit in 2,622 samples (RTL) | `make xcheck-eco` |
| Equivalence | proved | both 1.2 routed netlists against the RTL, and sign-off `equiv` | `make equiv-spares-lane equiv-spares-top` |
| Hand-off views | timed within 20 ps of sign-off | every group within 20 ps, both modes, slow and fast (largest 18.5 ps); written though the top is not signed off, with its verdict in the manifest | `make views-check` |

```
commit f553a511d115d27545d52b86e1622c8c7f59fb13
PASS   phys                      114 s  build/signoff_all/phys.log
PASS   eco-phys                   74 s  build/signoff_all/eco-phys.log
PASS   spares-phys                29 s  build/signoff_all/spares-phys.log
PASS   signoff-lane-spares      1684 s  build/signoff_all/signoff-lane-spares.log
FAIL   signoff-top-spares       2365 s  build/signoff_all/signoff-top-spares.log
PASS   flat-timing-spares         17 s  build/signoff_all/flat-timing-spares.log
PASS   scan-shift-lane-spares      3 s  build/signoff_all/scan-shift-lane-spares.log
PASS   scan-shift-spares          12 s  build/signoff_all/scan-shift-spares.log
PASS   idle-power-spares         270 s  build/signoff_all/idle-power-spares.log
PASS   coupling-spares             8 s  build/signoff_all/coupling-spares.log
PASS   xcheck-eco                  1 s  build/signoff_all/xcheck-eco.log
PASS   latency-eco                 1 s  build/signoff_all/latency-eco.log
PASS   floorplan-check             3 s  build/signoff_all/floorplan-check.log
PASS   equiv-spares-lane           5 s  build/signoff_all/equiv-spares-lane.log
PASS   equiv-spares-top           15 s  build/signoff_all/equiv-spares-top.log
PASS   views                     237 s  build/signoff_all/views.log
PASS   views-check                 4 s  build/signoff_all/views-check.log
PASS   drc-extra-spares         2436 s  build/signoff_all/drc-extra-spares.log
overall FAIL, 1 failed and 0 open of 18 steps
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

## Release 1.2

Release 1.2 prepares the block for tape-out. It adds spare cells to both
levels, so that a later fix of up to a few hundred gates needs new metal
masks only, and repairs the control nets on which switching neighbours
could have thrown a reset or an enable. It changes no function, port, pin
or outline. Both changes are scripted stages on the routed databases
(`make spares-lane`, `make spares-top`, `flow/spares.tcl`): the lane starts
from the routed release 1.0 lane, and the top from the routed release 1.1
top with the 1.2 lane's views (`runs/spares-release-1.2.rst`).

The spares stand in clusters of twelve (two inverters, two AOI22, a NAND2,
a NOR2, an OAI21, an AOI21, an XOR2, a buffer, a delay cell and a scan flop
with reset), each with four tie cells, so that no standard cell lies more
than 200 um from a complete cluster, the wire that a two-stage spare path
can take in a fraction of the period at the slow corner. The top adds three
larger sets beside the RLS engine, sized by a trial fix of review case E1
(144 gates and 30 flops, `runs/e1-sizing-trial.rst`). Every input is tied
low and every output is open. The spare flops stay out of the scan chains.
The specification gives the plan and its reasons in section 12.

| Figure | tfb_lane | tfb_top |
|---|---|---|
| Spares (share of logic cells) | 432 in 36 clusters (2.0%) | 1,306: 1,080 in 90 clusters and 226 beside the RLS (2.4%) |
| Tie cells | 144 | 444 |
| Largest distance to a complete cluster | 180.2 um (limit 200) | 172.6 um |
| Standard-cell utilization, before and after | 63.77% to 65.41% | 67.40% to 69.01% |
| Frozen: outline, pins, pin order, placement | unchanged | unchanged |
| Cells added, removed, resized, moved (goals) | 581, 0, 0, 0 (600, 0, 0, 0) | 1,760, 0, 0, 0 (1,800, 0, 0, 0) |
| Nets rerouted (goal) | 259 (400) | 1,097 (1,000), missed |
| Sign-off with `--release` | PASS, 31 checks | FAIL on `nets_rerouted` alone, 31 checks pass |

The layout tool warned that neighbours could throw the `presetn` net by
0.67 of the supply. The cause is the floorplan: the north pins stand in the
40 um channel between the upper lanes, which has no rows, so `presetn`,
`test_mode` and `scan_en` run 840 um beside the APB and scan buses before
their first cell. `tools/coupling.tcl` now extracts the couplings and
estimates the noise on every reset, test and gate-enable net against a
bound of 0.40 of the supply, the lowest simulated switching point of the
receiving pins less 0.09 for supply noise (specification, section 13). The
release 1.1 top had 13 nets over the bound and the lane 5. The stage gives
the three port wires two free tracks on each side and puts a buffer behind
each weak driver, and both 1.2 levels have none over it (`make
coupling-spares`; worst 0.39 at both). The tool's own figure does not
follow spacing and stays at 0.67 (`tools/README.rst`, section 5.5). The
sign-off has no crosstalk check, so the project's report stands in for one.

The kit's extra DRC rules ran on both 1.2 levels in the release run (`make
drc-extra-spares`) and passed the sign-off's DRC: the lane with every raw report empty, and the top with the six raw
minimum-area markers inside the black-boxed lanes that release 1.0 also
had, which the lane's own run does not show and the sign-off takes as the
lanes' own (`runs/release-1.2.rst`, section 6).

`make signoff` signs off release 1.2; `make signoff-1.1` repeats the
release 1.1 run, and `make views-1.0` and `make views-eco` write the
earlier releases' hand-off views.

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
goals, and `make signoff-1.1` rebuilds release 1.0, applies the ECO and
signs off the lane, the 1.0 top and the ECO top, with the own scripts on
both tops.

Release 1.1 is signed off: `make signoff SIGNOFF_FLAGS=--release` on commit
a0d93c7 (that run is now `make signoff-1.1`), from an empty build folder, gave `SIGNOFF PASS` for the lane, the
1.0 top and the ECO top, every own script on both tops passed, and the
hand-off views of both releases were built and checked (`runs/release-1.1.rst`).
Its figures are in the table below and in `runs/release-1.1.rst`; its
hand-off views are `make views-eco` (`build/eco/views/`, with copies of the
lane's views).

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
hand-off views with their timing model checked against sign-off, for
release 1.1 the motion floor, its review and the scripted ECO with its
frozen check and equivalence proofs, and for release 1.2 the spare plan in
the specification, the spare stages at both levels with their frozen checks,
the coupling report and the repair of every control net over its bound,
the equivalence of both routed 1.2 netlists with the RTL (`make
equiv-spares-lane equiv-spares-top`, which fails on a broken copy), and the
E1 sizing trial.

Open and weak points:

* The 1.2 top's own goal on rerouted nets is missed: 1,097 against 1,000.
  The plan counted the 454 new nets and 23 changed control nets and about
  520 neighbours; the router moved about 620, most of them in the band
  around new tie nets. Every other figure of the top passes, and the miss
  stands in `signoff/pending`, so the top's release run fails and release
  1.2 is not signed off.
* Review case E1 of the motion floor is open: one noise sample above the
  floor still meets the weak prior and moves `D` by about 1024 (about
  1e-7 of updates at 2 LSB rms of ADC noise, 5e-4 at 3). The model keeps it
  as a strict expected failure. Release 1.2 carries spares sized for a fix
  that keeps the convergence table (144 gates and 30 flops), but the fix is
  not released, and a sample at or above its band top would still pass.
* Five of the 36 convergence cases do not converge within the table's
  16,000 turns. One of them, coupled saturated, converges at 22,220. In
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
  bench's runs.
* The sign-off's `rtl` check is not a full proof: 443 of 6,033 compare
  points in the lane and 474 of 25,852 in the top rest on 20,000 random
  cycles. The project's own equivalence runs prove the netlists equal to
  the RTL.
* Idle power is 0.28 points under its limit in release 1.2.
* The coupling report stands in for a crosstalk check, which the sign-off
  does not have. It takes every neighbour as switching at once, at the slow
  corner only, and was compared with the simulator on a lumped model only.
  The layout tool's own estimate for `presetn` stays at 0.67 of the supply
  after the repair, since it does not follow wire spacing.
* The unit bench of the RLS engine (`tests/unit/rls_tb.sv`) has left the
  engine's `motion_floor` input open since release 1.1, so it does not test
  the floor. The top-level bench does.
* The GDS is written with the time of writing in its header, so a stream
  run again gives another file: a lane GDS streamed again after the lane's
  sign-off run leaves that run stale, and the top's run then counts no lane
  power and fails `levels` (seen once, `runs/release-1.1.rst`). The release
  runs stream each GDS once.
* The stricter antenna deck for nets into the lanes was not run, and the
  unit benches in `tests/unit/` run in the simulator only, by hand. The
  kit's extra DRC rules never ran on the release 1.1 top, only on 1.0 and
  1.2.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command on sources and bench at both levels (with coverage and mutants),
the model's tests and a check that the bench vectors are current, the
four-state and latency checks, synthesis, the layout flow of both levels
through detailed routing to GDS, the release 1.1 ECO on the routed top and
the release 1.2 spare stages of both levels, early sign-off of the placed
layouts, the floorplan and scan check, scan shift simulation of the routed
netlists of releases 1.0 and 1.2, flat timing, the idle power check, the
coupling check of the 1.2 levels, every own check's broken-input target,
equivalence of the netlists with the RTL (the 1.2 routed netlists too), and
the four-state, latency and equivalence checks of the patched RTL. It ends
with a line `N passed, M failed`.

Other targets: `make synth`, `make phys`, `make phys-images`,
`make cases`, `make bench`, `make count`, `make spares-lane` and
`make spares-top` for the spare stages, `make signoff-lane-spares` and
`make signoff-top-spares` for a whole 1.2 sign-off run (lane first),
`make signoff` for every level rebuilt to GDS with both ECOs, the 1.2 runs,
the own scripts, the hand-off views and the extra DRC rules,
`make signoff-1.1` for the release 1.1 run, `make views` and
`make views-check` for the 1.2 hand-off views (`views-1.0`, `views-eco`
for the earlier ones), `make coupling-spares` and `make noise-thresholds`
for the coupling check and its bound, and `make drc-extra-spares` for the
kit's extra DRC rules on both 1.2 levels. `make help` lists them.

The project needs the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow's
IHP platform in `$FLOW_HOME`, Verilator, KLayout, Python 3 with pytest and
numpy, `patch`, `perl`, ngspice for `make noise-thresholds`, the installed `signoff` command (the project's sign-off),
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
