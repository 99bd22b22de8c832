.. ---------------------------------------------------------------------------
.. release-1.0.rst
.. Release runs of version 1.0
.. ---------------------------------------------------------------------------

===========
Release 1.0
===========

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on commit 7903d1b in the
project checkout, with a clean working tree and an empty build folder, on a
newly set up machine. It ran every stage of both levels into that folder
(synthesis, floorplan, grid, scan, placement, clock tree, routing, final
database and GDS), signed off the lane and then the top with
``signoff run --release``, and ran the own scripts. ``lock`` compared the
limits with the locked copies and passed at both levels. ``signoff/pending``
is empty, and the project has no bench pending list. Its summary::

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

2 Sign-off reports
==================

Both runs end ``SIGNOFF PASS`` with ``--release``, and their ``record``
check compares every recorded figure with ``runs/signoff.csv`` (written by
the ``--record`` runs on commit 4b45252) and passes: 17 of 17 figures of the
lane and 19 of 19 of the top. The lines of the reports that matter::

    SIGNOFF PASS tfb_lane: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
    SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults
    tfb_lane  PASS  lock         2 of 2 items passed, 0 s
    tfb_top   PASS  lock         2 of 2 items passed, 0 s
    tfb_top   PASS  levels       1 of 1 items passed, 0 s
    tfb_top   PASS  goals        3 of 3 items passed, 0 s
              die_area_um2 6.9505e+06 (at most 6.9505e+06)
              throughput_msps 508.65 (at least 508.6)
              bench_latency_cycles 12 (at most 12)
    tfb_lane  PASS  drc          3 of 3 items passed, 1054 s
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
    tfb_top   PASS  drc          3 of 3 items passed, 1178 s
              note: black boxes, not checked inside: tfb_lane (passed in .../signoff/tfb_lane/report.json)
              note: the kit's extra rules were not run: this is a release of over 10,000 cells
    tfb_lane  PASS  rtl          7 of 7 items passed, 1720 s
              note: not a full proof: 443 of 6033 compare points rest on 20000 random cycles
    tfb_top   PASS  rtl          7 of 7 items passed, 2070 s
              note: not a full proof: 474 of 25852 compare points rest on 20000 random cycles
    tfb_lane  PASS  record       17 of 17 items passed, 0 s
    tfb_top   PASS  record       19 of 19 items passed, 0 s

The figures of the two runs:

==============================  ================  ================
Figure                          tfb_lane          tfb_top
==============================  ================  ================
Setup slack, slow corner        +0.503 ns         +0.283 ns
Hold slack, fast corner         +0.081 ns         +0.072 ns
Synthesized cells               18,137            46,253
Die area                        1.173 mm2         6.950 mm2
Power, workload run             47.8 mW           294.5 mW
IR drop, worst rail             0.11% (VSS)       0.23% (VSS)
Lines covered                   100% (223)        99.7% (779 of 781)
Branches covered                98.4% (61 of 62)  99.2% (255 of 257)
Mutants caught, all             27 of 30          28 of 30
Mutants caught, control         18 of 20          19 of 20
Bench cycles, latency           20,607, 12        20,607, 12
==============================  ================  ================

Every figure equals the one of the ``--record`` runs on commit 4b45252
(record of the sign-off with the probe engine). The survivors are the same
eight mutants, each listed there with its reason.

3 Own scripts
=============

The own scripts of ``make signoff`` passed; their figures equal those of
the run on commit 4b45252. Flat timing on the runs' extraction:

================================  ==============  ==============
Figure                            Slow corner     Fast corner
================================  ==============  ==============
Setup, func                       +0.170 ns       +3.062 ns
Hold, func                        +0.176 ns       +0.058 ns
Hold, scan_shift                  +0.176 ns       +0.024 ns
Insertion delay, latest register  2.764 ns        1.222 ns
Skew across lanes and top         0.331 ns        0.153 ns
Lane clock pin spread             0.004 ns        0.005 ns
================================  ==============  ==============

Scan shift: 4 lane chains and 20 top chains shift exactly, with lengths
that match the netlists. Idle standard-cell power is
30.20 mW against 206.06 mW in the workload, 14.65% (limit 15%). The
four-state check saw no unknown bit in 2,622 samples, the latency check
measured 12 cycles on 8 of 8 impulses, the floorplan and scan check placed
20,841 cells in the lane and 52,450 in the top with no failed item, and the
equivalence tool proved both netlists equal to the RTL.

4 Hand-off views
================

``make views`` and ``make views-check`` ran after the release run, on its
build folder. The manifest names commit 7903d1b and both ``--release``
reports with ``SIGNOFF PASS``. Every interface group of both modes at both
corners agrees with the top's sign-off run within 18.7 ps, the largest at
the APB outputs' setup in scan shift at the slow corner, as on the layout
of commit 4b45252 (record of the timing model check)::

    apb_out    scan_shift  slow   setup    27.695    27.713   -18.7  ok
    VIEWS CHECK PASS: every group within 20 ps of sign-off

5 Not run
=========

* The kit's extra DRC rules: ``--release`` leaves them out above 10,000
  cells. They ran on the same GDS with ``make drc-extra`` (record of the
  extra DRC runs).
* The stricter antenna deck for nets into the lanes.
* The unit benches in ``tests/unit/``, which run by hand only.
