.. ---------------------------------------------------------------------------
.. release-1.1.rst
.. Release run of version 1.1
.. ---------------------------------------------------------------------------

===========
Release 1.1
===========

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on commit a0d93c7 in a fresh
clone of the project with an empty build folder. It rebuilt both levels of
release 1.0 to GDS, applied the ECO (``eco-phys``), signed off the lane, the
1.0 top and the ECO top, ran the own scripts on both tops, and built and
checked the hand-off views of both releases. ``lock`` compared the limits
with the locked copies in all three runs, and ``signoff/pending`` is empty.
Its summary::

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

2 Sign-off reports
==================

All three runs pass with ``--release`` and match their record in
``runs/signoff.csv``::

    SIGNOFF PASS tfb_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS tfb_top_eco: 32 passed; not applicable: rebuilt, faults

From the ECO top's run::

    PASS  frozen       5 of 5 items passed (outline, pins, pin_order, placement:
          0 changes; frozen.except allows 243 changes)
    PASS  goals        8 of 8: cells_added 564 (at most 600), cells_removed 243 (300),
          cells_resized 0 (10), cells_moved 0 (0), nets_rerouted 1432 (1500),
          die_area_um2 6.9505e+06, throughput_msps 508.65, bench_latency_cycles 12
    PASS  record       19 of 19 items passed
    PASS  power        each tfb_lane counts with the 47.81 mW of its own run;
          power_mw 294.81
    PASS  ir           VDD 0.1165 %, VSS 0.23158 % (at most 1.5)
    PASS  mutants      28 of 30 caught (1 others proved equivalent), control 20 of 20;
          survivors 17 (RLS gate enable stuck at 1) and 29 (lane input comparator bit)
    PASS  coverage     lines 99.751 % (801 of 803), branches 99.257 % (267 of 269)
    PASS  levels       1 of 1 items passed

3 Worst paths at sign-off
=========================

The worst setup path at the slow corner and the worst hold path at the
fast corner of each level and mode, from the runs' timing reports::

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
extraction, with release 1.0's figures from the same run.

===========================  ===============  ===============
Figure, slow / fast          Release 1.0      Release 1.1
===========================  ===============  ===============
Setup, func                  +0.170 / +3.062  +0.175 / +3.062
Hold, func                   +0.176 / +0.058  +0.209 / +0.059
Setup, scan shift            +8.756 / +9.365  +8.755 / +9.365
Hold, scan shift, fast       +0.024           +0.059
Insertion delay              2.764 / 1.222    2.811 / 1.223
Skew across lanes and top    0.331 / 0.153    0.378 / 0.153
Lane clock pin spread        0.004 / 0.005    0.004 / 0.005
Idle power                   14.65%           14.72%
IR drop, VDD / VSS           0.12% / 0.23%    0.12% / 0.23%
===========================  ===============  ===============

Release 1.0's scan shift hold of +0.024 ns lies on the path from the
``scan_in[16]`` port to the first flop of its chain; the ECO's hold repair at
its 0.03 ns margin padded it. The scan shift simulation passes on all 20
chains of the ECO netlist, the four-state (2,622 samples) and latency
(12 cycles) checks pass on the patched RTL, and ``equiv-eco`` proves the
patched RTL's synthesis equal to it.

5 Hand-off views
================

``make views`` wrote the hand-off views of both releases in 445 s: release
1.0's into ``build/views/`` and release 1.1's into ``build/eco/views/``,
each with its manifest, which names the commit (a0d93c7, no local change)
and the sign-off reports that the views were written from. ``make
views-check`` timed the top's model of each release in a chip wrapper with
the hand-off SDC against its sign-off session, at the slow and fast corners
of both modes: every interface group within 20 ps, both releases
(``VIEWS CHECK PASS``). The largest difference of the ECO top was 18.5 ps::

    apb_out    scan_shift  slow   setup    27.614    27.632   -18.5  ok

6 Earlier runs
==============

The first release run, on commit e3ae9d7, passed the lane and the 1.0 top,
and every own script, but the ECO top failed ``record``: its rows in
``runs/signoff.csv`` came from runs with ``--only``, which left the
throughput figure unwritten and recorded 103.56 mW of power. ``make
views-eco`` stopped at its input check, since it ran inside the patched
copy, where the sign-off reports' input paths, relative to the project's
root, do not resolve. It now runs in the root on the ECO's folders.

A whole ``--record`` run of ``signoff/tfb_top_eco.toml`` on another build of
commit 59e1017, whose lane GDS had been streamed again after the lane's
run, failed ``levels`` ("no run of its own has judged this GDS") and ``lvs``
on the lane, and measured 103.56 mW again: with no lane run that judged the
GDS at hand, the power check counts no lane power. The GDS carries the
time of writing in its header, so a second stream gives another file. The
whole ``--record`` run on the build of the e3ae9d7 release run, whose lane
run judged its GDS, passed 31 checks and wrote 294.81 mW (each lane counted
with the 47.81 mW of its own run) and 508.65 MS/s; those rows were
committed as c6aa178. The release run above matches them.
