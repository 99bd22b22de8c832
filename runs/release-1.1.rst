.. ---------------------------------------------------------------------------
.. release-1.1.rst
.. Release run of version 1.1
.. ---------------------------------------------------------------------------

===========
Release 1.1
===========

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on commit e3ae9d7 in a fresh
clone of the project with an empty build folder. It rebuilt both levels of
release 1.0 to GDS, applied the ECO (``eco-phys``), signed off the lane, the
1.0 top and the ECO top, and ran the own scripts on both tops. Its summary::

    commit e3ae9d7855eb5076981f639cf266f43f2d2f6a12
    PASS   phys                     97 s  build/signoff_all/phys.log
    PASS   eco-phys                 78 s  build/signoff_all/eco-phys.log
    PASS   signoff-lane           1740 s  build/signoff_all/signoff-lane.log
    PASS   signoff-top            2066 s  build/signoff_all/signoff-top.log
    FAIL   signoff-eco            2375 s  build/signoff_all/signoff-eco.log
    PASS   flat-timing-signoff      20 s  build/signoff_all/flat-timing-signoff.log
    PASS   flat-timing-eco          18 s  build/signoff_all/flat-timing-eco.log
    PASS   scan-shift-lane           2 s  build/signoff_all/scan-shift-lane.log
    PASS   scan-shift-top           11 s  build/signoff_all/scan-shift-top.log
    PASS   scan-shift-eco           12 s  build/signoff_all/scan-shift-eco.log
    PASS   idle-power              327 s  build/signoff_all/idle-power.log
    PASS   idle-power-eco          309 s  build/signoff_all/idle-power-eco.log
    PASS   xcheck                    1 s  build/signoff_all/xcheck.log
    PASS   xcheck-eco                1 s  build/signoff_all/xcheck-eco.log
    PASS   latency                   1 s  build/signoff_all/latency.log
    PASS   latency-eco               2 s  build/signoff_all/latency-eco.log
    PASS   floorplan-check           4 s  build/signoff_all/floorplan-check.log
    PASS   eco-frozen-check          2 s  build/signoff_all/eco-frozen-check.log
    PASS   equiv-lane                5 s  build/signoff_all/equiv-lane.log
    PASS   equiv-top                37 s  build/signoff_all/equiv-top.log
    PASS   equiv-eco                40 s  build/signoff_all/equiv-eco.log
    overall FAIL, 1 failed and 0 open of 21 steps

2 Sign-off reports
==================

The lane and the release 1.0 top pass with ``--release`` and match their
record. The ECO top passes every check but ``record``::

    SIGNOFF PASS tfb_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF FAIL tfb_top_eco (not signed off): 31 passed; failed: record; not applicable: rebuilt, faults
    FAIL  record       16 of 18 items passed, 0 s
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): throughput_msps
          fail power_mw: 294.81, recorded as 103.56 (within 2.07)
    PASS  frozen       5 of 5 items passed (placement: frozen.except allows 243 changes)
    PASS  goals        8 of 8: cells_added 564 (at most 600), cells_removed 243 (300),
          cells_resized 0 (10), cells_moved 0 (0), nets_rerouted 1432 (1500),
          die_area_um2 6.9505e+06, throughput_msps 508.65, bench_latency_cycles 12
    PASS  mutants      28 of 30 caught (1 equivalent), control 20 of 20
    PASS  coverage     lines 99.75%, branches 99.26%

The record rows of the ECO top were written by runs with ``--only``. The
one that ran the power check alone gave 103.56 mW, where the whole run
gives 294.81 mW, close to the 1.0 top's 294.49 mW, and the throughput
figure, a goal's formula, was never written. The fault is in how the rows
were recorded, not in the layout; a whole ``--record`` run of the ECO
configuration followed by a new release run is needed, and the item stands
in ``signoff/pending``. The top's mutant 91 is caught by the new bench run
``realign_counts`` in both tops' runs, which leave mutants 17 and 29.

3 Worst paths at sign-off
=========================

The worst setup path at the slow corner and the worst hold path at the
fast corner of each level and mode are listed below, from the sign-off
runs' timing reports.

::

    tfb_lane     func       setup +0.503  u_history.u_history_mid.u_macro -> u_history.history[42]
    tfb_lane     func       hold  +0.081  u_history.history[44] -> u_history.u_history_top.u_macro
    tfb_lane     scan_shift setup +17.801 rst_n (input) -> u_fir.active_tap[2][0][0][10] (recovery)
    tfb_lane     scan_shift hold  +0.081  u_history.history[44] -> u_history.u_history_top.u_macro
    tfb_top      func       setup +0.283  u_rls.g_bank[0].u_bank.u_macro -> u_rls.bank_capture[0][52]
    tfb_top      func       hold  +0.072  u_rls.bank_state_data[21] -> u_rls.g_bank[0].u_bank.u_macro
    tfb_top      scan_shift setup +8.992  core_clk -> dac_clk (output)
    tfb_top      scan_shift hold  +0.072  u_rls.bank_state_data[21] -> u_rls.g_bank[0].u_bank.u_macro
    tfb_top_eco  func       setup +0.283  u_rls.g_bank[0].u_bank.u_macro -> u_rls.bank_capture[0][52]
    tfb_top_eco  func       hold  +0.091  u_rls.bank_state_data[7] -> u_rls.g_bank[2].u_bank.u_macro
    tfb_top_eco  scan_shift setup +8.992  core_clk -> dac_clk (output)
    tfb_top_eco  scan_shift hold  +0.091  u_rls.bank_state_data[7] -> u_rls.g_bank[2].u_bank.u_macro

4 Own scripts on the ECO top
============================

Flat timing of the ECO top with the four lanes, on the sign-off
extraction, is listed below with release 1.0's figures from its release
record.

===========================  ===============  ===============
Figure, slow / fast          Release 1.0      Release 1.1
===========================  ===============  ===============
Setup, func                  +0.170 / +3.062  +0.175 / +3.062
Hold, func                   +0.176 / +0.058  +0.209 / +0.059
Insertion delay              2.764 / 1.222    2.811 / 1.223
Skew across lanes and top    0.331 / 0.153    0.378 / 0.153
Lane clock pin spread        0.004 / 0.005    0.004 / 0.005
Idle power                   14.65%           14.72%
IR drop, VDD / VSS           0.12% / 0.23%    0.12% / 0.23%
===========================  ===============  ===============

The scan shift simulation passes on all 20 chains of the ECO netlist, the
four-state and latency checks pass on the patched RTL, and ``equiv-eco``
proves the patched RTL's synthesis equal to it.

5 Not run
=========

``make views-eco`` was run afterwards on the same build and stopped at its
input check, before writing any view::

    /work/rel11/build/eco/signoff_runs/tfb_top: build/views/tfb_lane/tfb_lane.typ.lib is missing
    the sign-off runs do not match the layouts at hand

The check runs inside the patched copy, where the sign-off report's paths,
relative to the project's root, do not resolve. The hand-off views of the
ECO top are therefore neither built nor checked. The
whole ``--record`` run of the ECO top and the release run after it are
open.
