.. ---------------------------------------------------------------------------
.. README.rst
.. Physical design runs and their results
.. ---------------------------------------------------------------------------

====================
Physical design runs
====================

1 Runs
======

Each run that decided something has a record of its own in this folder:
fir-taps-3-sizing.rst, scan-stitch.rst, lane-route.rst, top-trunk.rst,
lane-signoff.rst, flat-timing.rst, own-checks.rst, top-signoff.rst,
views-model-check.rst, probe-engine.rst, drc-extra.rst,
probe-signoff.rst, release-1.0.rst, eco-motion-floor.rst,
eco-release-1.1.rst, release-1.1.rst, control-net-coupling.rst,
e1-sizing-trial.rst, spares-release-1.2.rst, release-1.2.rst,
weak-prior-rule.rst, layout-1.3.rst, release-1.3.rst, weak-word-step.rst,
layout-1.4.rst, release-1.4.rst, layout-1.5.rst, release-1.5.rst,
initial-word-deferral.rst, release-1.6.rst, initial-word-floor.rst and
release-1.7.rst.
The table below lists the runs with the figures of the last stage each
reached. WNS and TNS are setup figures at the slow corner and hold the
worst hold slack at the fast corner, all in functional mode, from the flow
unless the stage is sign-off. Overflow counts tracks over the real capacity
of the global route; DRC counts the router's markers. A dash marks a figure
that the stage does not give.

==================  ========  =========  ========  ========  ========  ========  =====  ================
Run                 Level     Stage      WNS (ns)  TNS (ns)  Hold      Overflow  DRC    Area
==================  ========  =========  ========  ========  ========  ========  =====  ================
fir-taps-4          tfb_lane  place      0.00      0.00      --        --        --     1485.60 x 854.28
fir-taps-4          tfb_top   place      0.00      0.00      --        --        --     7.356 mm2
fir-taps-3-6.90     tfb_lane  place      0.00      0.00      --        --        --     1438.08 x 812.70
fir-taps-3-6.90     tfb_top   place      0.00      0.00      --        --        --     6.892 mm2
fir-taps-3-sizing   tfb_lane  place      0.00      0.00      --        --        --     1443.36 x 812.70
fir-taps-3-sizing   tfb_top   place      0.00      0.00      --        --        --     6.950 mm2
lane-route-pins     tfb_lane  route      0.00      0.00      -0.10     0         7      1443.36 x 812.70
lane-route          tfb_lane  final      0.00      0.00      +0.26     0         0      1443.36 x 812.70
lane-route          tfb_lane  sign-off   +0.376    0.00      +0.093    --        --     1443.36 x 812.70
top-trunk-access    tfb_top   route      0.00      0.00      +0.10     0         stop   6.950 mm2
top-trunk-antenna   tfb_top   sign-off   +0.311    0.00      +0.073    0         0      6.950 mm2
top-trunk           tfb_top   final      0.00      0.00      +0.16     0         0      6.950 mm2
top-trunk           tfb_top   sign-off   +0.307    0.00      +0.074    --        --     6.950 mm2
lane-signoff        tfb_lane  sign-off   +0.359    0.00      +0.089    --        0      1443.36 x 812.70
flat-timing         both      flat       +0.109    0.00      +0.073    --        --     6.950 mm2
top-signoff-1       tfb_top   sign-off   +0.349    0.00      +0.080    --        4      6.950 mm2
top-signoff         tfb_top   sign-off   +0.297    0.00      +0.062    --        0      6.950 mm2
flat-signoff-rc     both      flat       +0.194    0.00      +0.049    --        --     6.950 mm2
probe-engine-1      tfb_top   final      0.00      0.00      +0.28     0         0      6.950 mm2
probe-engine-1      tfb_top   sign-off   +0.328    0.00      +0.072    --        --     6.950 mm2
drc-extra-1         tfb_top   drc        --        --        --        --        13     6.950 mm2
lane-pins-0.8       tfb_lane  final      0.00      0.00      +0.10     0         0      1443.36 x 812.70
probe-engine-2      tfb_top   final      0.00      0.00      +0.13     0         0      6.950 mm2
probe-signoff       tfb_lane  sign-off   +0.503    0.00      +0.081    --        0      1443.36 x 812.70
probe-signoff       tfb_top   sign-off   +0.283    0.00      +0.072    --        0      6.950 mm2
probe-flat          both      flat       +0.170    0.00      +0.024    --        --     6.950 mm2
drc-extra-4         tfb_top   drc        --        --        --        --        6      6.950 mm2
release             tfb_lane  sign-off   +0.503    0.00      +0.081    --        0      1443.36 x 812.70
release             tfb_top   sign-off   +0.283    0.00      +0.072    --        0      6.950 mm2
release-flat        both      flat       +0.170    0.00      +0.024    --        --     6.950 mm2
drc-extra-5         tfb_top   drc        --        --        --        --        6      6.950 mm2
eco-release-1.1     tfb_top   eco        +0.26     0.00      +0.09     0         0      6.950 mm2
release-1.1-1       tfb_top   sign-off   +0.283    0.00      +0.072    --        0      6.950 mm2
release-1.1-1       eco top   sign-off   +0.283    0.00      +0.091    --        0      6.950 mm2
release-1.1         tfb_lane  sign-off   +0.503    0.00      +0.081    --        0      1443.36 x 812.70
release-1.1         tfb_top   sign-off   +0.283    0.00      +0.072    --        0      6.950 mm2
release-1.1         eco top   sign-off   +0.283    0.00      +0.091    --        0      6.950 mm2
release-1.1-flat    eco both  flat       +0.175    0.00      +0.059    --        --     6.950 mm2
control-nets        eco top   eco        +0.25     0.00      +0.09     0         0      6.950 mm2
spares-1            tfb_lane  sign-off   +0.503    0.00      +0.082    --        0      1443.36 x 812.70
spares-1            1.2 top   sign-off   --        --        --        --        16     6.950 mm2
spares              tfb_lane  spares     +0.44     0.00      +0.07     0         0      1443.36 x 812.70
spares              1.2 top   spares     +0.25     0.00      +0.09     0         0      6.950 mm2
spares-record       tfb_lane  sign-off   +0.498    0.00      +0.082    --        0      1443.36 x 812.70
spares-record       1.2 top   sign-off   +0.283    0.00      +0.092    --        0      6.950 mm2
spares-flat         1.2 both  flat       +0.174    0.00      +0.060    --        --     6.950 mm2
release-1.2         tfb_lane  sign-off   +0.498    0.00      +0.082    --        0      1443.36 x 812.70
release-1.2         1.2 top   sign-off   +0.283    0.00      +0.092    --        0      6.950 mm2
release-1.2-flat    1.2 both  flat       +0.174    0.00      +0.060    --        --     6.950 mm2
drc-extra-1.2       tfb_lane  drc        --        --        --        --        0      1443.36 x 812.70
drc-extra-1.2       1.2 top   drc        --        --        --        --        6      6.950 mm2
enable-before-tree  tfb_lane  final      0.00      0.00      +0.16     0         0      1443.36 x 812.70
layout-1.3-1        tfb_top   final      0.00      0.00      -0.05     0         0      6.950 mm2
spares-1.3-1        tfb_lane  spares     --        --        --        --        stop   1443.36 x 812.70
layout-1.3          tfb_lane  spares     0.00      0.00      +0.09     0         0      1443.36 x 812.70
layout-1.3          tfb_top   spares     0.00      0.00      +0.11     0         0      6.950 mm2
release-1.3-1       tfb_lane  sign-off   +0.388    0.00      +0.116    --        0      1443.36 x 812.70
release-1.3-1       tfb_top   sign-off   --        --        --        --        --     6.950 mm2
release-1.3         tfb_lane  sign-off   +0.501    0.00      +0.116    --        0      1443.36 x 812.70
release-1.3         tfb_top   sign-off   +0.234    0.00      +0.084    --        0      6.950 mm2
release-1.3-flat    both      flat       +0.203    0.00      +0.069    --        --     6.950 mm2
drc-extra-1.3       tfb_lane  drc        --        --        --        --        0      1443.36 x 812.70
drc-extra-1.3       tfb_top   drc        --        --        --        --        18     6.950 mm2
layout-1.4-1        tfb_top   spares     0.00      0.00      +0.09     0         0      6.950 mm2
layout-1.4-1        tfb_top   sign-off   +0.315    0.00      +0.076    --        --     6.950 mm2
tree-enable         tfb_top   sign-off   +0.284    0.00      +0.099    --        --     6.950 mm2
layout-1.4          tfb_top   spares     0.00      0.00      +0.09     0         0      6.950 mm2
layout-1.4          tfb_top   sign-off   +0.327    0.00      +0.096    --        --     6.950 mm2
release-1.4         tfb_lane  sign-off   +0.501    0.00      +0.116    --        0      1443.36 x 812.70
release-1.4         tfb_top   sign-off   +0.327    0.00      +0.096    --        0      6.950 mm2
release-1.4-top     tfb_top   sign-off   +0.327    0.00      +0.096    --        0      6.950 mm2
release-1.4-flat    both      flat       +0.272    0.00      +0.084    --        --     6.950 mm2
drc-extra-1.4       tfb_lane  drc        --        --        --        --        0      1443.36 x 812.70
drc-extra-1.4       tfb_top   drc        --        --        --        --        21     6.950 mm2
clock-guides-1.4    tfb_top   sign-off   +0.333    0.00      +0.095    --        0      6.950 mm2
layout-1.5          tfb_top   spares     0.00      0.00      +0.10     0         0      6.950 mm2
layout-1.5          tfb_top   sign-off   +0.339    0.00      +0.062    --        --     6.950 mm2
release-1.5         tfb_lane  sign-off   +0.501    0.00      +0.116    --        0      1443.36 x 812.70
release-1.5         tfb_top   sign-off   +0.339    0.00      +0.062    --        0      6.950 mm2
release-1.5-top     tfb_top   sign-off   +0.339    0.00      +0.062    --        0      6.950 mm2
release-1.5-record  tfb_top   sign-off   +0.339    0.00      +0.062    --        0      6.950 mm2
release-1.5-flat    both      flat       +0.235    0.00      +0.042    --        --     6.950 mm2
deferral-1          tfb_top   final      0.00      0.00      --        0         0      6.950 mm2
deferral-3          tfb_top   final      0.00      0.00      --        0         0      6.950 mm2
release-1.6         tfb_lane  sign-off   +0.501    0.00      +0.116    --        0      1443.36 x 812.70
release-1.6         tfb_top   sign-off   +0.291    0.00      +0.082    --        0      6.950 mm2
release-1.6-flat    both      flat       +0.201    0.00      +0.074    --        --     6.950 mm2
floor-deferral      tfb_top   final      0.00      0.00      --        0         0      6.950 mm2
release-1.7         tfb_lane  sign-off   +0.501    0.00      +0.116    --        0      1443.36 x 812.70
release-1.7         tfb_top   sign-off   +0.307    0.00      +0.086    --        0      6.950 mm2
release-1.7-flat    both      flat       +0.269    0.00      +0.076    --        --     6.950 mm2
drc-extra-1.5       tfb_lane  drc        --        --        --        --        0      1443.36 x 812.70
drc-extra-1.5       tfb_top   drc        --        --        --        --        16     6.950 mm2
==================  ========  =========  ========  ========  ========  ========  =====  ================

The run lane-route-pins had its pins under the strap via stacks,
top-trunk-access stopped in detailed routing on lane pins without access,
and top-trunk-antenna stands for two runs that failed sign-off, first on
antennas at three lane inputs, then on slew at 15 reset pins; the records
tell the fixes. In the sign-off rows DRC counts the kit deck's failed
items, and top-signoff-1 failed four of NW.b1 where the covariance banks
stood flush with the lanes. The flat rows time both levels together,
flat-timing on the flow's extraction, the others on the sign-off runs'.
probe-engine-1 is the first layout of the probe engine, whose sign-off row
covers slack, clocks, electrical and antenna checks only; it failed the
floorplan check at 65.8% and the size check at 49,809 cells.
drc-extra-1 counts the markers of the kit's extra rules on the top's GDS
of commit 168691c, all at lane pins, which lane-pins-0.8 removed at their
cause. probe-engine-2 is the final layout, and drc-extra-4 the extra rules
on it, whose sign-off DRC passed with six raw markers inside the lanes.
release is the pair of ``--release`` runs of ``make signoff`` on commit
7903d1b, which rebuilt every level from an empty build folder, and
release-flat its flat timing. drc-extra-5 ran the extra rules on that
build: sign-off DRC passed, with the same six raw markers as drc-extra-4
inside the black-boxed lanes, whose own runs pass.

eco-motion-floor is a run of the reference model for release 1.1, not of the
layout, so it has no row in the table. Its record compares the convergence
table and the review cases before and after the motion floor.

eco-release-1.1 is the functional ECO on the routed top, with the stage's
own figures on its extraction; at its global route 38 gcell edges exceeded
the adjusted capacity, all with free tracks, and the router left no
violation. release-1.1-1 is the ``make signoff --release`` run on commit
e3ae9d7 that rebuilt 1.0, applied the ECO and signed off all three
configurations; the ECO top failed only its record check, whose rows came
from partial runs. release-1.1 is the run on commit a0d93c7, after a whole
``--record`` run of the ECO top: all three configurations pass, and
release-1.1-flat is the ECO top's flat timing with the lanes in that run.

control-nets is the prototype of the control-net fragment on a copy of the
routed release 1.1 top, timed on the stage's own extraction. It has not
been signed off. spares-1 is the first pair of whole runs of release 1.2:
the lane passed, and the top failed routing on 16 Metal2 shorts between its
wires and new lane wiring at the lane's edge, so the spares were kept 10 um
from the die edge. spares is the final spare stage of each level, timed on
its own extraction, and spares-record the whole ``--record`` runs of its
layouts, in which the top failed its ``nets_rerouted`` goal alone.
spares-flat is the 1.2 top's flat timing with the four 1.2 lanes on those
runs' extraction. release-1.2 is the run on commit f553a51: the lane passes
with ``--release``, and the top fails on its ``nets_rerouted`` goal alone,
which ``signoff/pending`` lists. drc-extra-1.2 is the kit's extra DRC rules
in that run; the top's six raw markers are those of drc-extra-4 and 5,
inside the black-boxed lanes, and its sign-off DRC passes.

enable-before-tree is the lane with its enable chain placed and the gate
locked before the tree, whose setup slack fell to +0.08 ns; the chain is
placed after the tree since. layout-1.3-1 is the first routed top with the
clock rule, which missed hold at the DAC outputs after extraction; the
spare stage's hold repair mends it. spares-1.3-1 stopped on a cell 233.6 um
from its nearest cluster, which the repacking of spread clusters cured.
layout-1.3 is the finished layout of each level, on the stage's own
extraction (``runs/layout-1.3.rst``). release-1.3-1 is the first ``make
signoff`` of the new layout: the lane passed, and the top failed
``crossings`` on the APB reset synchronizer, which the scan stitch then
mended, so both levels were laid out and run again.
release-1.3 is the run of ``make signoff SIGNOFF_FLAGS=--record`` on
commit aaa8f88, which wrote the record: both levels pass, and the run ends
``overall FAIL`` on ``views-check`` alone, with ``clock-layers`` open;
``views-check`` passed once the views moved the output arcs too
(``runs/release-1.3.rst``). release-1.3-flat is its flat timing on the
runs' extraction, and drc-extra-1.3 the kit's extra rules in it; the top's
18 raw markers lie inside the black-boxed lanes, and its sign-off DRC
passes.

layout-1.4-1 is the first top with the weak word's gain test (commit
f77142b); its sign-off row covers the layout and timing groups, which
failed ``clocks`` on 162 ps of clock slew at the ADC gate's enable register
at the typical corner. tree-enable is that top with the enable chains
placed before the trees as well, whose clock slew fell to 57 ps, and which
failed the floorplan check at 65.3%. layout-1.4 is the final top, with the
gain test in one stage, at 64.9% (``runs/layout-1.4.rst``). weak-word-step
is a run of the reference model, so it has no row.
release-1.4 is the run of ``make signoff SIGNOFF_FLAGS=--record`` on
commit 362e135: the lane passed, and the top failed its design check on a
thirteenth bench run, twelve allowed, with every other check passed.
release-1.4-top is the top's whole run on commit 6af4544, with that run
grouped, which passed; release-1.4-flat is the flat timing of the release
run and drc-extra-1.4 the kit's extra rules, whose 21 raw markers on the
top all lie inside the black-boxed lanes (``runs/release-1.4.rst``).
clock-guides-1.4 is the release 1.4 top routed again with the trunk and
tree guides moved to Metal5 and TopMetal1, judged by the sign-off's timing
groups alone (91.4% of that wire on the two layers). layout-1.5 is the top
with the gain test's product kept as a net, whose proof against the RTL
then finished (``runs/layout-1.5.rst``). release-1.5 is the run of ``make
signoff SIGNOFF_FLAGS=--release`` on commit 03137c5: the lane passed, and
the top failed its record on the wire length alone; release-1.5-top is the
top's whole ``--release`` run on commit a2c8b06, after that figure was
recorded, which passed, and release-1.5-record the top's whole run with
``--record`` on commit dace3a9, which wrote its record. drc-extra-1.5 found 16 raw markers on the top, all
inside the black-boxed lanes (``runs/release-1.5.rst``). deferral-1 is the
top with the deferral of initial-word steps sending the old ``D`` again,
whose die was 65.6% used and failed the floorplan check, and deferral-3 the
released engine, whose deferred update sends no ``D``, at 64.9%
(``runs/initial-word-deferral.rst``). release-1.6 is the run of ``make
signoff SIGNOFF_FLAGS=--release`` on commit ced8aaa, in which every step
passed (``runs/release-1.6.rst``). floor-deferral is the top with the deferral
below the motion floor, at 64.97% (``runs/initial-word-floor.rst``).
release-1.7 is the run of ``make signoff SIGNOFF_FLAGS=--record`` on commit
0977799, whose lane and top passed and whose later steps had not finished
when its record was written (``runs/release-1.7.rst``).
