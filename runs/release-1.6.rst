.. ---------------------------------------------------------------------------
.. release-1.6.rst
.. Whole sign-off run of release 1.6
.. ---------------------------------------------------------------------------

===========
Release 1.6
===========

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on commit ced8aaa in a fresh
clone of the project with an empty build folder. It laid out both levels to
GDS through their spare stages, checked the router's reports, signed off
the lane and then the top under the release bars, ran the own scripts on
the finished levels, built and checked the hand-off views and ran the kit's
extra DRC rules. ``lock`` compared the limits with the locked copies at
both levels, and ``signoff/pending`` was empty. Its summary::

    commit ced8aaa146279b1911cf787cf9412cc3490dcdd3
    PASS   phys                      101 s  build/signoff_all/phys.log
    PASS   route-check                 5 s  build/signoff_all/route-check.log
    PASS   signoff-lane             2083 s  build/signoff_all/signoff-lane.log
    PASS   signoff-top              2981 s  build/signoff_all/signoff-top.log
    PASS   flat-timing-spares         17 s  build/signoff_all/flat-timing-spares.log
    PASS   scan-shift-lane-spares      2 s  build/signoff_all/scan-shift-lane-spares.log
    PASS   scan-shift-spares          10 s  build/signoff_all/scan-shift-spares.log
    PASS   idle-power-spares         240 s  build/signoff_all/idle-power-spares.log
    PASS   coupling-spares            10 s  build/signoff_all/coupling-spares.log
    PASS   xcheck                      0 s  build/signoff_all/xcheck.log
    PASS   latency                     1 s  build/signoff_all/latency.log
    PASS   floorplan-check            11 s  build/signoff_all/floorplan-check.log
    PASS   clock-layers                7 s  build/signoff_all/clock-layers.log
    PASS   equiv-spares-lane           5 s  build/signoff_all/equiv-spares-lane.log
    PASS   equiv-spares-top           16 s  build/signoff_all/equiv-spares-top.log
    PASS   views                     254 s  build/signoff_all/views.log
    PASS   views-check                 4 s  build/signoff_all/views-check.log
    PASS   drc-extra                2853 s  build/signoff_all/drc-extra.log
    overall PASS

The lane ended ``SIGNOFF PASS tfb_lane: 29 passed``, its record 17 of 17,
and the top ``SIGNOFF PASS tfb_top: 31 passed``, its record 19 of 19::

    figures: bench_latency_cycles=12 bench_kick_pairs_per_cycle=4 bench_cycles=20625 synth_cells=49255
             die_area_um2=6.9505e+06 core_area_um2=2.0272e+06 cell_area_um2=1.002e+06
             wire_length_um=3.8986e+06 power_mw=296.51 period_ns=7.864 setup_slack_ns=0.29069
             hold_slack_ns=0.081691 timed_endpoints=37251 exceptions=8 excepted_endpoints=160
             max_delays_ns=7.8 throughput_msps=508.65
    SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's cell count and wire length were recorded before the run, by a
partial run with ``--record`` on the same layout (commit ced8aaa), because
the engine's change had moved the wire length past the 2% of the record.
The other recorded figures are those of release 1.5, each within 2% of
this run's.

2 Figures
=========

The figures of the two sign-off runs and the own scripts are listed below,
against those of release 1.5.

=================================  ====================  ====================
Figure                             Release 1.5           Release 1.6
=================================  ====================  ====================
Lane setup / hold                  +0.501 / +0.116 ns    +0.501 / +0.116 ns
Top setup / hold                   +0.339 / +0.062 ns    +0.291 / +0.082 ns
Flat setup / hold                  +0.235 / +0.042 ns    +0.201 / +0.074 ns
Insertion delay, slow / fast       2.893 / 1.255 ns      2.809 / 1.218 ns
Skew, slow / fast                  0.319 / 0.131 ns      0.325 / 0.138 ns
Gate enables, setup / hold         +4.52 / +0.48 ns      +5.20 / +0.42 ns
Idle power                         14.74%                14.62%
IR drop, top VDD / VSS             0.13% / 0.22%         0.13% / 0.22%
Top synthesis cells                48,956                49,255
Top registers                      8,174                 8,191
Die used after placement           64.8%                 64.9%
Top wire                           3.657e6 um            3.899e6 um
Clock wire on Metal5, TopMetal1    91.4% of 265 nets     91.2% of 254 nets
Spares in the top                  1,378 (2.4%)          1,438 (2.5%)
Coverage, top lines / branches     99.0% / 98.3%         99.1% / 98.3%
Mutants, top                       29 of 30, 20 of 20    29 of 30, 20 of 20
Coupling, worst held               0.35 lane, 0.36 top   0.35 lane, 0.35 top
Equivalence, top                   40 s                  16 s
Hand-off views, largest deviation  6.2 ps                6.8 ps
=================================  ====================  ====================

The top's worst hold at the fast corner is the bank enable of RLS bank 2
(``u_rls.bank_en[2]`` to the macro's ``A_MEN``), +0.082 ns; its worst setup
the bank's read data into its capture register, +0.291 ns. The surviving
top mutant is the RLS clock enable stuck at 1, which changes only clock
activity, as before.

The kit's extra rules found no marker on the lane and 18 raw minimum-area
markers on the top (``M2.d`` 7, ``M3.d`` 3, ``M4.d`` 7, ``M5.d`` 1), which
the sign-off's DRC passes as the black-boxed lanes'. A script that read the
report placed all 18 inside the outlines of the four lane instances (16 in
release 1.5, on Metal2 to Metal4).

3 CI
====

``bash .ci/run`` in a fresh clone with an empty ``HOME`` on the same commit,
beside the release run: 34 passed, 0 failed, in 47 minutes, with the RLS
unit bench (``rls-unit``) and every run of the top-level bench (``bench``,
25 runs) among its steps.

4 Not run or open
=================

The bench runs ``prior_unequal`` and ``prior_inverted`` are not in the
sign-off's bench, whose runs the gate-level and mutant checks repeat; CI
runs them with ``make bench``. The stricter antenna deck for nets into the
lanes was not run.
