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

<img src="doc/images/tfb_top_spares_placed.png" width="420" alt="Release 1.3 top level: four lanes, the band with its covariance banks, and the spare clusters in red">

## Targets and results

The block as shipped is release 1.3 (below). Its figures come from `make
signoff SIGNOFF_FLAGS=--record` on commit aaa8f88, run in a clean project
checkout from an empty build folder, with the locked limits compared: both
levels laid out to GDS through their spare stages, the router's reports
checked, the lane and then the top run through the sign-off, the own
scripts run on the finished levels, the hand-off views built and checked
and the kit's extra DRC rules run (`runs/release-1.3.rst`). Both levels end
`SIGNOFF PASS`. The run wrote the sign-off record (`runs/signoff.csv`), so
a `--release` run, which compares with that record, has not been made on
this layout.

Release 1.3 is not signed off in full: both levels pass the sign-off, but
one of the project's own checks misses. The top's trunk and tree carry
their double-width, double-spacing rule, but only 51.6% of their wire lies
on Metal5 and TopMetal1, which the plan gives them alone (`make
clock-layers`, listed in `signoff/pending`). The run also ended `overall
FAIL` on `views-check`: the top's timing model missed the sign-off by
29 ps at the APB outputs. The views now move the output arcs onto the
block's own slack, as they did the inputs, and `make views views-check`
on the same build then passed with every group within 1.8 ps
(`runs/release-1.3.rst`, section 4). Figures of own checks name their run
in `runs/`.

| Target | Specification | Measured, release 1.3 | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | `tfb_lane` PASS, 28 checks; `tfb_top` PASS, 30 checks | whole runs, `runs/release-1.3.rst` |
| Throughput | >= 508.6 MS/s per plane | 508.65 (4.000 kick pairs per cycle) | sign-off goal `throughput_msps` |
| ADC pins to DAC pins | <= 12 cycles | 12 | bench, and `make latency` (impulses, 8 of 8) |
| RLS identification | D within 5% of B^-1 | every start that damps the loop, 31 of 36 table cases within 16,000 turns (section 6.10); the first updates from the initial word are written for any response, and an empty slot stays bounded (section 6.6) | `model/convergence.py`, `runs/weak-prior-rule.rst` |
| Setup, slow corner, both modes | >= 0 ns | lane +0.501, top +0.234, flat +0.203 | sign-off `slack`; `make flat-timing-spares` |
| Hold, fast corner, both modes | >= 0 ns | lane +0.116, top +0.084, flat +0.069 (scan shift +0.069) | sign-off `slack`; `make flat-timing-spares` |
| Clock insertion delay | <= 5.1 ns | 2.78 ns slow, 1.21 ns fast (latest register) | `make flat-timing-spares` |
| Skew across lanes and top | <= 0.8 ns | 0.32 ns slow, 0.13 ns fast | `make flat-timing-spares` |
| Lane clock pin spread | <= 0.25 ns | 0.004 ns slow, 0.003 ns fast | `make flat-timing-spares` |
| Regional gate enables | met at both corners | worst +4.83 ns setup, +0.45 ns hold | `make flat-timing-spares` |
| Enable registers beside their gates | placed beside the gate (specification, section 10.2) | 22.8 um lane, 9.6 and 22.5 um at the ADC and RLS gates (30 um allowed) | `make floorplan-check` |
| Clock rule and layers | double width and spacing on Metal5 and TopMetal1 (section 10.3) | rule on all 260 trunk and tree nets; 51.6% of their wire on those layers, open | `make floorplan-check`, `make clock-layers` |
| Idle standard-cell power | <= 15% of full load | 14.63% (30.33 against 207.25 mW) | `make idle-power-spares` |
| Static IR drop per rail | <= 1.5% lane, 1.5% top | lane 0.08% VDD, 0.11% VSS; top 0.16% VDD, 0.20% VSS | sign-off `ir` |
| Die area | <= 6,950,500 um2 | 6.950 mm2 (2946.72 x 2358.72 um) | sign-off goal `die_area_um2` |
| Spare cells | about 2% of each level (section 12) | lane 420 (2.0%), top 1,450 (2.6%); every cell within 180.2 um of a complete cluster (200 allowed) | spare stage report |
| Standard-cell utilization | 62% | 63.88% lane, 68.23% top before the spare stage; 65.53% and 70.06% after | floorplan check, spare stage report |
| Control-net coupling | within 0.40 of the supply (section 13) | no net over it: worst 0.35 in the lane, 0.34 in the top | `make coupling-spares` |
| Router, DRC, LVS | clean | no router violation or unwired net at either level; sign-off DRC and LVS clean | `make route-check`; sign-off `routing`, `drc`, `lvs` |
| Coverage | 90% of lines and branches | lane 100% / 98.4%, top 99.0% / 98.2% | sign-off `coverage` |
| Mutants | 85% of all, 70% in control | lane 27 of 30 / 18 of 20, top 28 of 30 / 20 of 20 | sign-off `mutants` |
| Scan chains | shift at both levels | 16 lane chains of 382 or 383 flops and 4 top chains of 2,030 to 2,033 shift exactly | `make scan-shift-lane-spares scan-shift-spares` |
| Outputs after reset | never unknown | no unknown bit in 2,622 samples (RTL) | `make xcheck` |
| Equivalence | proved | both finished netlists against the RTL, and sign-off `equiv` | `make equiv-spares-lane equiv-spares-top` |
| Hand-off views | timed within 20 ps of sign-off | every group of both modes and corners within 1.8 ps, after the output arcs were moved onto the layout's slack; 29.0 ps at the APB outputs before, in the release run | `make views-check` |
| Extra DRC rules of the kit | clean | lane: every raw report empty; top: sign-off DRC passes, with 18 raw minimum-area markers at lane pins inside the black-boxed lanes (6 in release 1.2) | `make drc-extra` |

The run's summary:

```
commit aaa8f885a82bcdc036e5e628611a65816d96fc4d
PASS   phys                      105 s  build/signoff_all/phys.log
PASS   route-check                 5 s  build/signoff_all/route-check.log
PASS   signoff-lane             1725 s  build/signoff_all/signoff-lane.log
PASS   signoff-top              2390 s  build/signoff_all/signoff-top.log
PASS   flat-timing-spares         16 s  build/signoff_all/flat-timing-spares.log
PASS   scan-shift-lane-spares      2 s  build/signoff_all/scan-shift-lane-spares.log
PASS   scan-shift-spares          10 s  build/signoff_all/scan-shift-spares.log
PASS   idle-power-spares         262 s  build/signoff_all/idle-power-spares.log
PASS   coupling-spares             9 s  build/signoff_all/coupling-spares.log
PASS   xcheck                      1 s  build/signoff_all/xcheck.log
PASS   latency                     0 s  build/signoff_all/latency.log
PASS   floorplan-check            13 s  build/signoff_all/floorplan-check.log
OPEN   clock-layers                9 s  build/signoff_all/clock-layers.log
PASS   equiv-spares-lane           5 s  build/signoff_all/equiv-spares-lane.log
PASS   equiv-spares-top           38 s  build/signoff_all/equiv-spares-top.log
PASS   views                     267 s  build/signoff_all/views.log
FAIL   views-check                 4 s  build/signoff_all/views-check.log
PASS   drc-extra                2382 s  build/signoff_all/drc-extra.log
overall FAIL, 1 failed and 1 open of 18 steps
```

## Release 1.3

Release 1.3 repairs two defects of the RLS engine and restores three layout
rules of the specification, and is laid out as one new run of both levels
from the sources. The sources now hold the release 1.1 RTL, so no ECO step
remains in the build (`runs/layout-1.3.rst`).

* A realigning sample that entered the lanes at edge 39, 40 or 41 of an
  update let the top write the covariance word and count the update, while
  the lane dropped the matrix write. The top now decides the write-back and
  the count at edge 43, from the history valid bit that shows every
  realignment that the lane's write blocking covers, so `Q` and `D` are
  written together or not at all and `SKIP_VALID` counts the update
  (specification, sections 4.2, 6.8 and 9.3). The engine gains 25 flops.
  The bench run `realign_window` places a realigning sample at each of
  those edges.
* Identification never started from the initial covariance word for an
  inverted plane or a pure cross-plane coupling, because every update met
  the exponent bound or the alpha test and the skip repeated for ever. A
  word no stronger than the initial one (`E` of 3 or less) whose motion
  passes the floor in both planes now meets the bound at `E = 0` and holds
  its alpha test at `l/2` (specification, section 6.6;
  `runs/weak-prior-rule.rst`). Open-loop identification of those responses
  converges within 16 to 22 updates. The model test
  `model/test_initial_word.py` and the bench run `prior_response` cover it.
* Every clock gate's enable register, and the inverter or buffers between
  it and the gate, now stand beside the gate: 22.8 um in the lane, 9.6 and
  22.5 um at the ADC and RLS gates, against about 700 um before in the lane.
* The top's port wire, trunk, arms and tree nets above the leaves carry a
  double-width, double-spacing rule (260 nets). Their layers are not held:
  51.6% of that wire lies on Metal5 and TopMetal1 as planned, and the
  vertical runs lie on Metal4, since the router keeps no layer range on
  these nets. Three ways were tried (`runs/layout-1.3.rst`, section 3). The
  miss stands in `signoff/pending` under `clock-layers`.
* `make route-check` fails on any router violation, any unparsed report
  line and any net without wiring in the routing and spare stages of both
  levels, in CI and in `make signoff`.

The spare cells and the control-net repair of release 1.2 are now the last
stage of each level's layout, on the routed and extracted database: the
stage buffers every control net above 0.35 of the supply in the coupling
report of its start layout, repairs hold once more on that extraction (the
DAC outputs missed hold by 30 ps after routing, where the routing estimate
gave +180 ps), and packs the spare clusters, again in tight rows where the
free row is scattered between memories. The lane's views are written from
the finished lane, so the top is built around the lane as released.

The release 1.1 ECO (`eco/release-1.1.patch`, `flow/eco.mk`,
`flow/eco/`, `flow/tfb_top/eco.tcl`, `signoff/tfb_top_eco.toml`) and the
release 1.2 configurations with their frozen tables
(`signoff/tfb_lane_spares.toml`, `signoff/tfb_top_spares.toml`) stay in
the tree but out of the build and CI. They, `make signoff-1.1` and the
earlier releases' hand-off views run at commit 14c8e3b.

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
three releases are built by the flows of commit 14c8e3b.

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
checked against sign-off, and the two RLS repairs of release 1.3 with
their model and bench tests.

Open and weak points:

* The trunk and tree of the top lie on Metal5 and TopMetal1 for 51.6% of
  their wire, against the plan's two layers alone; the vertical runs are
  on Metal4 (`signoff/pending`, `runs/layout-1.3.rst`). Their rule of
  double width and spacing is in place, and every clock target is met.
* The weak-word rule loses one run of the convergence table that converged
  in release 1.1: diag(1, -1), start 0, taps -0.3/-0.3 with noise seed 2
  (at turn 420 before). Its first written update sets `D` near 2zz' and
  the loop grows. With seed 1, 31 of 36 cases converge within 16,000 turns
  (27 before), and 121 of the 144 runs of seeds 1 to 4 (108 before)
  (specification, section 6.10; `runs/weak-prior-rule.rst`).
* Review case E1 of the motion floor is open: one noise sample above the
  floor still meets the weak prior and moves `D` by about
  1024 (about 1e-7 of updates at 2 LSB rms of ADC noise, 5e-4 at 3). The
  model keeps it as a strict expected failure. The top carries spares
  sized for a fix (144 gates and 30 flops), which is not in the design.
* Five of the 36 convergence cases do not converge within the table's
  16,000 turns, and the model keeps them as strict expected failures, as it
  keeps the two scenarios of case R1. The inverse of -I/4 lies outside the
  range of `D`, so identification of that response stops at -2048.
* The RLS drain figure of specification section 6.7 after the write-back
  moved to edge 43 was derived from the RTL, not simulated again.
* The unit bench of the lane (`tests/unit/lane_tb.sv`) does not build,
  since it overrides `FIR_TAPS`, which is now a fixed constant. The unit
  benches in `tests/unit/` run by hand, outside CI.
* The sign-off's `rtl` check is not a full proof; some compare points rest
  on random cycles. The project's own equivalence runs prove the netlists
  equal to the RTL.
* Idle power is 0.37 points under its limit.
* The coupling report stands in for a crosstalk check, which the sign-off
  does not have. It takes every neighbour as switching at once, at the slow
  corner only.
* The GDS is written with the time of writing in its header, so a lane
  GDS streamed again after the lane's sign-off run leaves that run stale.
  The release runs stream each GDS once.
* The top's extra DRC rules leave 18 raw minimum-area markers at lane
  pins, inside the black-boxed lanes (6 in release 1.2); the sign-off takes
  them as the lanes', whose own run has none. They were not looked into.
* The stricter antenna deck for nets into the lanes was not run, and no
  `--release` run compared this layout with its record.
* Surviving mutants: in the top, the RLS gate enable stuck at 1, which
  changes only clock activity, and one comparator bit in a lane's input;
  in the lane's own run, three registers that lose their reset
  (`marker_err`, `write_blocked`, `live_edge4`), which no port shows within
  the bench's runs.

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
