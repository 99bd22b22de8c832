.. ---------------------------------------------------------------------------
.. release-1.3.rst
.. Whole sign-off run of release 1.3
.. ---------------------------------------------------------------------------

===========
Release 1.3
===========

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on commit aaa8f88 in a fresh
clone of the project with an empty build folder. It laid out both levels to
GDS through their spare stages, checked the router's reports, signed off
the lane and then the top, ran the own scripts on the finished levels,
built and checked the hand-off views and ran the kit's extra DRC rules.
``lock`` compared the limits with the locked copies at both levels. The
run wrote the sign-off record of both levels into ``runs/signoff.csv``,
so its record check was not applied. ``signoff/pending`` held one row,
``clock-layers``, when it ran. Its summary::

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

Both levels end ``SIGNOFF PASS``. ``views-check`` failed, and passed after
the change of section 4, and ``clock-layers`` is open as listed.

An earlier run of the same command on commit 0e21b25 passed the lane and
failed the top's ``crossings`` on the APB reset synchronizer, whose first
stage fed a scan lockup latch (``runs/layout-1.3.rst``, section 7).

2 Sign-off reports
==================

The lines of the reports that matter::

    SIGNOFF PASS tfb_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tfb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    tfb_top   PASS  levels       1 of 1 items passed
    tfb_top   PASS  goals        3 of 3 items passed
              die_area_um2 6.9505e+06 (at most 6.9505e+06)
              throughput_msps 508.65 (at least 508.6)
              bench_latency_cycles 12 (at most 12)
    tfb_top   PASS  crossings    10 of 10 items passed
    tfb_lane  ir   VDD 0.0796 %, VSS 0.1147 % (at most 1.5)
    tfb_top   ir   VDD 0.1609 %, VSS 0.1973 % (at most 1.5)
    tfb_lane  mutants  27 of 30 caught (3 proved equivalent, 1 set aside), control 18 of 20
    tfb_top   mutants  28 of 30 caught (1 proved equivalent), control 20 of 20
    tfb_lane  coverage lines 100 % (223 of 223), branches 98.387 % (61 of 62)
    tfb_top   coverage lines 99.028 % (815 of 823), branches 98.221 % (276 of 281)

The worst paths of each level are listed below, in functional mode.

=========  ======  ==========  ======================================================
Level      Check   Slack       Path
=========  ======  ==========  ======================================================
tfb_lane   setup   +0.501 ns   ``u_history.u_history_low.u_macro/B_DOUT[31]`` to
                               ``u_history.history[31]``, slow corner
tfb_lane   hold    +0.116 ns   ``u_decouple.write_data[43]`` to the matrix memory's
                               ``A_DIN[11]``, fast corner
tfb_top    setup   +0.234 ns   ``u_rls.g_bank[2].u_bank.u_macro/A_DOUT[61]`` to
                               ``u_rls.bank_capture[2][61]``, slow corner
tfb_top    hold    +0.084 ns   ``u_rls.bank_addr[2][2]`` to the covariance memory's
                               ``A_ADDR[2]``, fast corner
=========  ======  ==========  ======================================================

Against release 1.2 the lane's setup slack is +0.501 ns (+0.498 ns) and
its hold +0.116 ns (+0.082 ns); the top's setup +0.234 ns (+0.283 ns) and
hold +0.084 ns (+0.092 ns). The top's worst setup path is still a
covariance memory's read.

3 Own scripts
=============

================================  ===================================================
Check                             Result
================================  ===================================================
Flat timing, func                 setup +0.203 ns slow, hold +0.069 ns fast
Flat timing, scan shift           setup +8.701 ns slow, hold +0.069 ns fast
Insertion, latest register        2.779 ns slow, 1.206 ns fast (limit 5.1)
Skew across lanes and top         0.318 ns slow, 0.129 ns fast (limit 0.8)
Lane clock pin spread             0.004 ns slow, 0.003 ns fast (limit 0.25)
Gate enables                      worst +4.827 ns setup, +0.453 ns hold
Scan shift                        16 lane and 4 top chains shift exactly
Idle power                        14.63% (30.33 against 207.25 mW)
Coupling                          0 of 716 lane and 0 of 3,118 top nets over 0.40
Floorplan, enables, clock rule    pass
Trunk and tree layers             51.6% on Metal5 and TopMetal1, open
Equivalence                       both finished netlists equal to the RTL
================================  ===================================================

4 Hand-off views
================

``make views`` wrote the files of both levels. ``make views-check`` timed
the top's views against its sign-off run, and every group of both modes
and corners came within 17.9 ps but one::

    apb_out    func        slow   setup     7.925     7.954   -29.0  FAIL
    apb_out    func        slow   hold      0.809     0.783   +26.2  FAIL
    VIEWS CHECK FAIL: 2 of the comparisons exceed 20 ps or miss a side

The views moved every input and the DAC outputs onto the layout's slack,
but took the APB outputs as the timing model gave them; in release 1.2
their error was 18.5 ps. The views now move every output's late arcs by
its setup difference and its early arcs by its hold difference against the
layout, less the SDC's derates, as they move the inputs' checks.
``make views views-check`` ran again on the same build folder with that
change::

    apb_out    func        slow   setup     7.954     7.954    -0.3  ok
    apb_out    func        slow   hold      0.784     0.783    +0.7  ok
    VIEWS CHECK PASS: every group within 20 ps of sign-off

The largest difference of any group is now 1.8 ps (``adc_in``, func, slow,
setup). ``views-check-bad`` still fails on the shifted ADC group alone.

5 Extra DRC rules
=================

``make drc-extra`` ran the kit's extra rules on both finished levels. The
lane's sign-off DRC passed with every raw report empty. The top's passed,
with 18 raw minimum-area markers (``M2.d`` 8, ``M3.d`` 2, ``M4.d`` 7,
``M5.d`` 1) in ``extra5``, all within 4 um of a lane's edge that faces the
band and inside the black-boxed lanes, where the top's wires meet the lane
pins. Release 1.2 had 6 such markers. The sign-off takes them as the
lanes', whose own run has none; they were not looked into further.

6 Not run
=========

* A ``--release`` run of this layout, which would compare both levels with
  the record that this run wrote.
* The stricter antenna deck for nets into the lanes.
