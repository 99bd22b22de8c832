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

<img src="doc/images/tfb_top_routed.png" width="420" alt="Routed top level with its four lanes">

## Targets and results

The layout and sign-off figures come from commit 168691c, whose whole
sign-off runs end `SIGNOFF PASS` at both levels (the lane's run was made on
1b17575, with the same lane layout and RTL). The other figures name their
run in `runs/`. Later commits change only documents, records and the
scripts of the own checks.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off, both levels | SIGNOFF PASS | PASS, `tfb_lane` 28 checks, `tfb_top` 29 checks | whole runs, `runs/lane-signoff.rst`, `runs/top-signoff.rst` |
| Throughput | >= 508.6 MS/s per plane | 508.6 (4.000 kick pairs per cycle) | sign-off goal `throughput_msps` |
| ADC pins to DAC pins | <= 12 cycles | 12 | bench, and `make latency` (impulses, 8 of 8) |
| Setup, slow corner, both modes | >= 0 ns | lane +0.359, top +0.297, flat +0.194 | sign-off `slack`; `make flat-timing-signoff` |
| Hold, fast corner, both modes | >= 0 ns | lane +0.089, top +0.062, flat +0.035 | sign-off `slack`; `make flat-timing-signoff` |
| Clock insertion delay | <= 5.1 ns | 2.68 ns slow, 1.18 ns fast (latest register) | `make flat-timing-signoff` |
| Skew across lanes and top | <= 0.8 ns | 0.33 ns slow, 0.14 ns fast | `make flat-timing-signoff` |
| Lane clock pin spread | <= 0.25 ns | 0.003 ns | `make flat-timing-signoff` |
| Regional gate enables | met at both corners | worst +1.75 ns slow, +0.65 ns fast | `make flat-timing-signoff` |
| Idle standard-cell power | <= 15% of full load | 14.4% (29.0 against 201.3 mW) | `make idle-power`, `runs/own-checks.rst` |
| Static IR drop per rail | <= 1.5% lane, 1.5% top | lane 0.13%, top 0.20% | sign-off `ir` |
| Die area | <= 7 mm2 at 1.25:1 | 6.950 mm2 (2946.72 x 2358.72 um) | floorplan check, `runs/fir-taps-3-sizing.rst` |
| Placed cells, four lanes and top | nearest 136,000 | 135,742 at FIR_TAPS = 3 (lane 20,835, top 52,402) | floorplan check |
| Standard-cell utilization | 62% | lane 62.5%, top band 63.3%, die 62.8% | floorplan check |
| DRC, LVS, router | clean | clean at both levels (top without the kit's extra rules) | sign-off `drc`, `lvs`, `routing` |
| Coverage | 90% of lines and branches | lines 98.5%, branches 96.2% | sign-off `coverage` |
| Scan chains | shift at both levels | 4 lane chains and 20 top chains shift exactly | `make scan-shift-lane scan-shift-top` |
| Outputs after reset | never unknown | no unknown bit in 2,622 samples | `make xcheck` |

## RTL freeze

The RTL is frozen at commit 8129420. The die outline at the freeze is
2946.72 x 2358.72 um (1.25:1, 6.950 mm2), with standard cells at 62.8% of
the die's free area (lane 62.5%, top band 63.3%), from run
`fir-taps-3-sizing` and the placed layouts of commit 168691c. Exactly 62%
in every region would need about 7.04 mm2, over the 7 mm2 ceiling, so the
outline keeps its 62.8%. Any later RTL change needs a reason from a report,
a review or a failing test.

## What is closed and what is open

Closed: the specification, interface and review table in `doc/`, the
bit-exact reference model in `model/`, the RTL at full size with
`FIR_TAPS` = 3, the self-checking testbench (12 runs, matched against the
model's vectors bit for bit), synthesis and equivalence of both levels with
the RTL, floorplans by query, scan chains stitched by location, the lane's
tree and the top's trunk, routing to GDS at both levels, whole sign-off
runs that pass at both levels, flat timing across the lane boundary in both
modes at both corners, and the project's own clock, scan shift, four-state,
latency and idle power checks, each seen to fail on a broken input.
`signoff/pending` is empty.

Open and weak points:

* The second plan review's first case (the RLS fits the feedback's own
  control law, so a slot's matrix decays to zero or saturates) stands. The
  model's closed-loop test shows it and is kept as an expected failure. Its
  fix adds a probe source and changes the estimator, which needs its own
  review first.
* Idle power is 0.56 points under its limit. The figure leaves out glitch
  power, which mostly falls in the busy datapaths.
* Flat hold in scan shift is +0.035 ns at the removal of the APB reset
  synchronizer, whose reset comes from its pin in test mode.
* The top's DRC run leaves out the kit's extra rules, as a release run of
  this size does; the lane's run includes them. The stricter antenna deck
  for nets into the lanes was not run.
* The whole sign-off runs were made from a clean checkout beside the
  working tree, where `lock` has nothing to compare and shows N/A;
  `signoff lock` passes in the project.
* Surviving mutants are listed in the sign-off reports. The lane's
  realignment flush is covered twice over by the RLS write-back check and
  the switch, so its mutants cannot show at the ports.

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
after the whole runs, and `make signoff-lane` or `make signoff-top` for a
whole sign-off run (lane first). `make help` lists them.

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
