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

The figures below come from commit 2e91da5 (RTL and flow) and the runs
recorded in `runs/`; the lane's whole sign-off run came after the memory
clock naming fix of the commit that adds this README. The design is **not
signed off**: the lane's whole sign-off run passes every check but one item
(listed), and the top has had no whole run.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Throughput | >= 508.6 MS/s per plane | 508.6 (4.000 kick pairs per cycle) | bench `+test=workload` |
| ADC pins to DAC pins | <= 12 cycles | 12 | bench `+test=workload` |
| Setup, slow corner, func | >= 0 ns | lane +0.376, top +0.307 | sign-off `slack` on the routed levels |
| Hold, fast corner, func | >= 0 ns | lane +0.093, top +0.074 | sign-off `slack` on the routed levels |
| Die area | <= 7 mm2 at 1.25:1 | 6.950 mm2 (2946.72 x 2358.72 um) | run `fir-taps-3-sizing` |
| Placed cells, four lanes and top | nearest 136,000 | 135,715 at FIR_TAPS = 3 | run `fir-taps-3-sizing` |
| Standard-cell utilization | 62% | lane 62.5%, top band 63.3%, die 62.8% (placed) | run `fir-taps-3-sizing` |
| Router violations | 0 | 0 at both levels | runs `lane-route`, `top-trunk` |
| Bench, coverage, mutants | pass | pass at both levels | `make signoff-fb-lane signoff-fb-top` |
| Clock insertion delay | <= 5.1 ns | not measured by a project script (tree report: lanes 0.57 to 0.59 ns at their pins, top registers 1.2 to 2.8 ns) | run `top-trunk` |
| Skew across lanes and top | <= 0.8 ns | open: the top's registers are clocked up to about 1 ns after the lanes' | run `top-trunk` |
| Lane clock pin spread | <= 0.25 ns | about 0.02 ns by the tree report, no project script yet | run `top-trunk` |
| Idle power against full load | <= 15% | not measured | |
| Static IR drop per rail | <= 1.5% lane, 1.5% top | lane 0.13%, top not run | whole lane sign-off run |
| DRC and LVS | clean | lane clean, top not run | whole lane sign-off run |

## What is closed and what is open

Closed: the specification, interface and review table in `doc/`, the
bit-exact reference model in `model/`, the RTL at full size with
`FIR_TAPS` = 3, the self-checking testbench (11 runs, matched against the
model's vectors bit for bit), coverage and mutants, synthesis and
equivalence of both levels with the RTL, floorplans by query, scan chains
stitched by location, the lane's tree and the top's trunk, and routing to
GDS at both levels with setup and hold met at sign-off's slow and fast
corners.

Open, each with its row in `signoff/pending`:

* The lane's whole sign-off run passes everything except one item of the
  `rtl` check: the reading of the RTL drops the third history macro, whose
  read data three taps leave unused, while the layout keeps it. The top has
  had no whole run, and flat timing across the lane boundary has not been
  run.
* The equivalence checker ends inconclusive on the top's synthesized
  netlist since the RLS input select and narrowing; CI reports that step as
  open from its row in `signoff/pending`. The lane is proved equal.
* Skew across lanes and top exceeds 0.8 ns, since the band's registers lie
  deeper in the trunk than the lanes'.
* The project's own clock, power, four-state and scan shift checks do not
  exist yet.
* The second plan review's first case (the RLS fits the feedback's own
  control law, so a slot's matrix decays to zero or saturates) stands. The
  model's closed-loop test shows it and is kept as an expected failure. Its
  fix adds a probe source and changes the estimator, which needs its own
  review first.
* Mutants that survive are listed in the sign-off reports. The lane's
  realignment flush is covered twice over by the RLS write-back check and
  the switch, so its mutants cannot show at the ports.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off
command on sources and bench at both levels (with coverage and mutants),
the model's tests and a check that the bench vectors are current,
synthesis, the layout flow of both levels to GDS, early sign-off of the
placed layouts, the floorplan and scan check, and equivalence of the
netlists with the RTL. It ends with a line `N passed, M failed`.

Other targets: `make synth`, `make phys`, `make phys-images`,
`make cases`, `make bench`, `make count`, and `make signoff-lane` or
`make signoff-top` for a whole sign-off run.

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
| `checks/` | Floorplan and scan check |
| `signoff/` | Sign-off configurations, limits and open items |
| `designs/` | Design descriptions for sign-off |
| `doc/` | Specification, interface, RLS schedule, review table, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |
| `tools/` | Tool invocation and notes |
