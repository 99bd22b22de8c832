.. ---------------------------------------------------------------------------
.. release-1.4.rst
.. Whole sign-off run of release 1.4
.. ---------------------------------------------------------------------------

===========
Release 1.4
===========

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 362e135 in a fresh
clone of the project with an empty build folder. It laid out both levels to
GDS through their spare stages, checked the router's reports, signed off
the lane and then the top, ran the own scripts on the finished levels,
built and checked the hand-off views and ran the kit's extra DRC rules.
``lock`` compared the limits with the locked copies at both levels, and
the run wrote the sign-off record into ``runs/signoff.csv``.
``signoff/pending`` held one row, ``clock-layers``, when it ran. The
layouts are those of the flow runs of ``runs/layout-1.4.rst``, byte for
byte. Its summary::

    commit 362e13586561ee0309a99b58ab14d35e8877e0ab
    PASS   phys                      105 s  build/signoff_all/phys.log
    PASS   route-check                 5 s  build/signoff_all/route-check.log
    PASS   signoff-lane             2400 s  build/signoff_all/signoff-lane.log
    FAIL   signoff-top              2790 s  build/signoff_all/signoff-top.log
    PASS   flat-timing-spares         14 s  build/signoff_all/flat-timing-spares.log
    PASS   scan-shift-lane-spares      3 s  build/signoff_all/scan-shift-lane-spares.log
    PASS   scan-shift-spares          10 s  build/signoff_all/scan-shift-spares.log
    PASS   idle-power-spares         251 s  build/signoff_all/idle-power-spares.log
    PASS   coupling-spares             9 s  build/signoff_all/coupling-spares.log
    PASS   xcheck                      0 s  build/signoff_all/xcheck.log
    PASS   latency                     1 s  build/signoff_all/latency.log
    PASS   floorplan-check            11 s  build/signoff_all/floorplan-check.log
    OPEN   clock-layers                7 s  build/signoff_all/clock-layers.log
    PASS   equiv-spares-lane           6 s  build/signoff_all/equiv-spares-lane.log
    FAIL   equiv-spares-top         1194 s  build/signoff_all/equiv-spares-top.log
    FAIL   views                       1 s  build/signoff_all/views.log
    FAIL   views-check                 2 s  build/signoff_all/views-check.log
    PASS   drc-extra                2534 s  build/signoff_all/drc-extra.log
    overall FAIL, 4 failed and 1 open of 18 steps

The lane ended ``SIGNOFF PASS``. The top failed one item and passed every
other check::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    SIGNOFF FAIL tfb_top (not signed off): 29 passed; failed: design; not applicable: frozen, rebuilt, faults, record

The new bench run ``prior_closed_loop`` stood on its own line of the bench's
run list, a thirteenth, where the sign-off allows twelve. Its runs with
``--only bench`` during the work had not run the ``design`` check. Commit
6af4544 moves it into the group of ``probe_limit`` and ``skip_counters``,
which passed with three seeds on the built bench, and changes nothing else.
A whole sign-off run of the top on that commit, from the same build folder
with its own output folder and ``--record``, gave::

    signoff run signoff/tfb_top.toml -j 4 --record --out /var/cache/tfb/rel16_top2
    PASS  design       14 of 14 items passed
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tfb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Its figures equal the release run's (setup +0.327 ns, hold +0.096 ns, the
same coverage and mutants). That run's folder then took the place of the
failed one in the build, and ``make views views-check`` ran there, since
the views need a passing run of each level.

2 Sign-off reports
==================

The lines of the reports that matter::

    SIGNOFF PASS tfb_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    tfb_top   PASS  goals        3 of 3 items passed
              die_area_um2 6.9505e+06 (at most 6.9505e+06)
              throughput_msps 508.65 (at least 508.6)
              bench_latency_cycles 12 (at most 12)
    tfb_lane  ir   VDD 0.0795 %, VSS 0.11442 % (at most 1.5)
    tfb_top   ir   VDD 0.1515 %, VSS 0.21442 % (at most 1.5)
    tfb_lane  mutants  27 of 30 caught (3 proved equivalent, 1 set aside), control 18 of 20
    tfb_top   mutants  29 of 30 caught (1 proved equivalent), control 20 of 20
    tfb_lane  coverage lines 100 % (223 of 223), branches 98.387 % (61 of 62)
    tfb_top   coverage lines 99.042 % (827 of 835), branches 98.282 % (286 of 291)

The worst paths of each level are listed below, in functional mode. The
lane's figures equal those of release 1.3, as its layout does.

=========  ======  ==========  ======================================================
Level      Check   Slack       Path
=========  ======  ==========  ======================================================
tfb_lane   setup   +0.501 ns   ``u_history.u_history_low.u_macro/B_DOUT[31]`` to
                               ``u_history.history[31]``, slow corner
tfb_lane   hold    +0.116 ns   ``u_decouple.write_data[43]`` to the matrix memory's
                               ``A_DIN[11]``, fast corner
tfb_top    setup   +0.327 ns   ``u_rls.g_bank[2].u_bank.u_macro/A_DOUT[60]`` to
                               ``u_rls.bank_capture[2][60]``, slow corner
tfb_top    hold    +0.096 ns   ``u_rls.bank_state_data[15]`` to bank 3's
                               ``A_DIN[15]``, fast corner
=========  ======  ==========  ======================================================

The top's surviving mutant is the RLS gate's enable stuck at 1
(``rtl/clock_gate.sv:13``), which changes only clock activity.

3 Own scripts
=============

The own scripts ran on the finished levels of the same build. Their main
figures are listed below.

==========================  =================================================
Script                      Result
==========================  =================================================
flat-timing-spares          func setup +0.272 ns slow, +3.119 ns fast; hold
                            +0.228 ns slow, +0.084 ns fast; scan shift hold
                            +0.084 ns. Insertion 2.785 / 1.213 ns, skew
                            0.318 / 0.131 ns, lane pin spread 0.006 /
                            0.007 ns, gate enables worst +5.15 ns setup,
                            +0.41 ns hold
scan-shift (lane, top)      16 lane chains of 382 or 383 flops and 4 top
                            chains of 2,042 to 2,044 shift exactly
idle-power-spares           30.38 against 207.02 mW, 14.67%
coupling-spares             no net over 0.40 of the supply, worst 0.35 at
                            both levels
floorplan-check             lane 62.5%, die 64.9%, enable registers 14.3 and
                            22.0 um from the ADC and RLS gates
clock-layers                51.5% of the 242 trunk and tree nets' wire on
                            Metal5 and TopMetal1 (open, listed)
equiv-spares (lane, top)    lane proved equal to the RTL; top not decided
                            after 1,193 s of its 1,200 s budget at one
                            compare point, the gain test's register (5,971
                            gates over 89 inputs), and again with a
                            3,600 s budget; listed in ``signoff/pending``
views, views-check          both failed in the release run (no passing top
                            run); from the top's passing run, every group of
                            both modes and corners within 1.5 ps, 56 of 56
drc-extra                   lane: every raw report empty. Top: sign-off DRC
                            passes, with 21 raw minimum-area markers
                            (M2.d 9, M3.d 3, M4.d 9), all inside the
                            black-boxed lanes' outlines (18 in release 1.3)
==========================  =================================================

4 What was not run
==================

No ``--release`` run compared this layout with the record it wrote. The
bench's runs on the RTL of release 1.3 were made in a separate clone of
commit 0ac5efe, with the new testbench, to see ``prior_closed_loop`` fail
there, and are not part of this run.
