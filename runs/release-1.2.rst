.. ---------------------------------------------------------------------------
.. release-1.2.rst
.. Release run of version 1.2
.. ---------------------------------------------------------------------------

===========
Release 1.2
===========

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on commit f553a51 in a fresh
clone of the project with an empty build folder. It rebuilt release 1.0 to
GDS, applied the 1.1 ECO (``eco-phys``) and the spare stages of both levels
(``spares-phys``), signed off the 1.2 lane and top, ran the own scripts on
the 1.2 top, built and checked the hand-off views, and ran the kit's extra
DRC rules on both levels. ``lock`` compared the limits with the locked
copies in both runs, and ``signoff/pending`` held one row, the top's
``nets_rerouted`` goal. Its summary::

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

Release 1.2 is not signed off. The lane passes with ``--release``; the top
fails it on the listed goal alone, as a release allows no open item.

2 Sign-off reports
==================

Both runs match their record in ``runs/signoff.csv``::

    SIGNOFF PASS tfb_lane_spares: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF FAIL tfb_top_spares (not signed off): 31 passed; failed: goals; not applicable: rebuilt, faults

From the top's run::

    PASS  frozen       4 of 4 items passed (outline, pins, pin_order, placement: 0 changes)
    FAIL  goals        7 of 8 items passed
            fail nets_rerouted: 1097 (at most 1000) [open: ...]
    PASS  record       19 of 19 items passed
    PASS  levels       1 of 1 items passed (build/signoff/tfb_lane_spares/report.json says PASS)
    PASS  power        each tfb_lane counts with the 47.82 mW of its own run; 294.9 mW
    PASS  ir           VDD 0.13183 %, VSS 0.23175 % (at most 1.5)
    PASS  mutants      28 of 30 caught (1 others proved equivalent), control 20 of 20
    PASS  coverage     lines 99.751 % (801 of 803), branches 99.257 % (267 of 269)

The frozen figures of both levels against their goals are listed below.

==================  ============  =====  ============  =====
Figure              tfb_lane      Goal   tfb_top       Goal
==================  ============  =====  ============  =====
cells_added         581           600    1,760         1,800
cells_removed       0             0      0             0
cells_resized       0             0      0             0
cells_moved         0             0      0             0
nets_rerouted       259           400    1,097         1,000
==================  ============  =====  ============  =====

3 Worst paths at sign-off
=========================

The worst setup path at the slow corner and the worst hold path at the
fast corner of each level and mode, from the runs' timing reports::

    tfb_lane  func       setup  +0.498  u_history.u_history_mid.u_macro -> u_history.history[42]
    tfb_lane  func       hold   +0.082  u_history.history[44] -> u_history.u_history_top.u_macro
    tfb_lane  scan_shift setup +17.802  rst_n (input) -> u_fir.active_tap[2][0][0][10] (recovery)
    tfb_lane  scan_shift hold   +0.082  u_history.history[44] -> u_history.u_history_top.u_macro
    tfb_top   func       setup  +0.283  u_rls.g_bank[0].u_bank.u_macro -> u_rls.bank_capture[0][52]
    tfb_top   func       hold   +0.091  u_rls.bank_state_data[7] -> u_rls.g_bank[2].u_bank.u_macro
    tfb_top   scan_shift setup  +8.992  core_clk -> dac_clk (output)
    tfb_top   scan_shift hold   +0.092  u_rls.bank_state_data[7] -> u_rls.g_bank[2].u_bank.u_macro

These are the paths of release 1.1 at both levels. The spares sit on no
timed path, and the control-net buffers lie on reset, scan enable and gate
enable nets with far more slack.

4 Own scripts on the 1.2 top
============================

Flat timing of the 1.2 top with the four 1.2 lanes, on the sign-off
extraction, is listed below with release 1.1's figures from its own
release run.

===========================  ===============  ===============
Figure, slow / fast          Release 1.1      Release 1.2
===========================  ===============  ===============
Setup, func                  +0.175 / +3.062  +0.174 / +3.062
Hold, func                   +0.209 / +0.059  +0.205 / +0.060
Setup, scan shift            +8.755 / +9.365  +8.752 / +9.364
Hold, scan shift, fast       +0.059           +0.060
Insertion delay              2.811 / 1.223    2.809 / 1.223
Skew across lanes and top    0.378 / 0.153    0.377 / 0.154
Lane clock pin spread        0.004 / 0.005    0.004 / 0.005
Gate enables, worst          +1.89 / +0.67    +1.40 / +0.57
Idle power                   14.72%           14.72%
IR drop, VDD / VSS           0.12% / 0.23%    0.13% / 0.23%
===========================  ===============  ===============

The worst gate enable of release 1.2 is the hold of the ADC bank's gate,
whose enable now runs through the buffer that the control-net repair put
behind its inverter. Idle power is 30.40 mW against 206.57 mW, 0.28 points
under the limit of 15%: the spares are tied and on no clock. The scan shift
simulation passes on the 4 lane chains and the 20 top chains of the 1.2
netlists, with the 36 spare flops of each lane and the 90 of the top left
off the chains and every input tied. The coupling check finds no control
net over the bound at either level. The four-state (2,622 samples) and
latency (12 cycles) checks pass on the patched RTL, which the spares leave
unchanged, and ``equiv-spares-lane`` and ``equiv-spares-top`` prove both
routed 1.2 netlists equal to the RTL.

5 Hand-off views
================

``make views`` wrote the hand-off views of release 1.2 in 237 s into
``build/spares/views/``, with a manifest that names the commit (f553a51, no
local change) and both sign-off reports. The top's run is not SIGNOFF PASS,
so the views' input check went on only because its one failure is listed in
``signoff/pending``, and the manifest records the verdict as FAIL. ``make
views-check`` timed the top's model in a chip wrapper with the hand-off SDC
against its sign-off session, at the slow and fast corners of both modes:
every interface group within 20 ps (``VIEWS CHECK PASS``), the largest
difference 18.5 ps::

    apb_out    scan_shift  slow   setup    27.613    27.632   -18.5  ok

6 Extra DRC rules
=================

``make drc-extra-spares`` ran the sign-off's DRC alone with the kit's
extra rules, as the last step of the release run: on the lane's GDS without
``--release`` (which leaves them out), and on the top's GDS with
``-D decks=extra``, which includes ``signoff/decks_extra.toml``. Both
passed::

    tfb_lane  PASS  drc  3 of 3 items passed, 406 s
    tfb_top   PASS  drc  3 of 3 items passed, 2025 s
              note: black boxes, not checked inside: tfb_lane (passed in
              build/signoff/tfb_lane_spares/report.json)

Every raw report of the lane is empty (front, back, wells and extra sets 0
to 5). The top's raw reports are empty but for the minimum-area set, which
holds the six markers of release 1.0 (``runs/drc-extra.rst``, runs 4 and
5), at the same places::

    Rule M2.d: 3 error(s)
    Rule M3.d: 1 error(s)
    Rule M4.d: 2 error(s)
    M2.d polygon: (1185.82,1547.555;1185.82,1548.075;1186.02,1548.075;1186.02,1547.555)
    M3.d polygon: (1458.125,1631.18;1458.125,1631.38;1458.645,1631.38;1458.645,1631.18)

All six lie inside the outlines of the lanes, on lane shapes where a via
stack lands, which the sign-off takes as the black-boxed lanes' own; the
lane's own run with the extra rules finds nothing. The spares and the
control-net repair added none.
