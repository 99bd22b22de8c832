.. ---------------------------------------------------------------------------
.. release-1.5.rst
.. Whole sign-off run of release 1.5
.. ---------------------------------------------------------------------------

===========
Release 1.5
===========

1 Run
=====

``make signoff SIGNOFF_FLAGS=--release`` ran on commit 03137c5 in a fresh
clone of the project with an empty build folder. It laid out both levels to
GDS through their spare stages, checked the router's reports, signed off
the lane and then the top under the release bars, ran the own scripts on
the finished levels, built and checked the hand-off views and ran the kit's
extra DRC rules. ``lock`` compared the limits with the locked copies at
both levels, and ``signoff/pending`` was empty. The layouts are those of
the flow runs of ``runs/layout-1.5.rst``, byte for byte. Its summary::

    commit 03137c5f2467728f231171fc34185daf0efd5082
    PASS   phys                      153 s  build/signoff_all/phys.log
    PASS   route-check                 6 s  build/signoff_all/route-check.log
    PASS   signoff-lane             2115 s  build/signoff_all/signoff-lane.log
    FAIL   signoff-top              2876 s  build/signoff_all/signoff-top.log
    PASS   flat-timing-spares         15 s  build/signoff_all/flat-timing-spares.log
    PASS   scan-shift-lane-spares      3 s  build/signoff_all/scan-shift-lane-spares.log
    PASS   scan-shift-spares           9 s  build/signoff_all/scan-shift-spares.log
    PASS   idle-power-spares         267 s  build/signoff_all/idle-power-spares.log
    PASS   coupling-spares             9 s  build/signoff_all/coupling-spares.log
    PASS   xcheck                      1 s  build/signoff_all/xcheck.log
    PASS   latency                     1 s  build/signoff_all/latency.log
    PASS   floorplan-check            12 s  build/signoff_all/floorplan-check.log
    PASS   clock-layers                8 s  build/signoff_all/clock-layers.log
    PASS   equiv-spares-lane           6 s  build/signoff_all/equiv-spares-lane.log
    PASS   equiv-spares-top           40 s  build/signoff_all/equiv-spares-top.log
    FAIL   views                       1 s  build/signoff_all/views.log
    FAIL   views-check                 1 s  build/signoff_all/views-check.log
    PASS   drc-extra                2631 s  build/signoff_all/drc-extra.log
    overall FAIL, 3 failed and 0 open of 18 steps

The lane ended ``SIGNOFF PASS tfb_lane: 29 passed``, its record 17 of 17.
The top passed every check but its record::

    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 3.6574e+06, recorded as 3.7509e+06 (within 7.5e+04)
    SIGNOFF FAIL tfb_top (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

The record held the top's figures of release 1.4. With the trunk and tree
on TopMetal1 the top has 2.5% less wire, over the 2% that the record
allows, and its synthesis has 92 cells fewer (within it). A run of the
``size``, ``routing`` and ``record`` checks with ``--record`` on the same
build wrote those two figures, and commit a2c8b06 holds them, with no
change to the RTL, the flow or the layouts. The top's other recorded
figures stay those of release 1.4, each within 2% of this run's. A whole
run of the top on that commit, from the same build folder and under the
release bars, gave::

    make signoff-top SIGNOFF_FLAGS=--release
    PASS  record       19 of 19 items passed, 0 s
    figures: ... synth_cells=48956 ... cell_area_um2=1.0003e+06 wire_length_um=3.6574e+06 power_mw=296.52
             period_ns=7.864 setup_slack_ns=0.3389 hold_slack_ns=0.061839 ... throughput_msps=508.65
    SIGNOFF PASS tfb_top: 31 passed; not applicable: frozen, rebuilt, faults

``make views views-check`` then built the hand-off views from that run and
timed every interface group of both modes and corners within 6.2 ps of the
sign-off (``apb_in``, functional mode, slow corner, hold)::

    VIEWS CHECK PASS: every group within 20 ps of sign-off

2 Figures
=========

The figures of the two sign-off runs and the own scripts are listed below,
against those of release 1.4.

=================================  ====================  ====================
Figure                             Release 1.4           Release 1.5
=================================  ====================  ====================
Top setup / hold, sign-off         +0.327 / +0.096 ns    +0.339 / +0.062 ns
Flat setup, slow / hold, fast      +0.272 / +0.084 ns    +0.235 / +0.042 ns
Insertion delay, slow / fast       2.785 / 1.213 ns      2.893 / 1.255 ns
Skew across lanes and top          0.318 / 0.131 ns      0.319 / 0.131 ns
Lane clock pin spread              0.006 / 0.007 ns      0.006 / 0.006 ns
Gate enables, worst setup / hold   +5.15 / +0.41 ns      +4.52 / +0.48 ns
Trunk and tree nets                242                   265
Their wire on Metal5, TopMetal1    51.5%                 91.4%
Top wire length                    3.751 m               3.657 m
Idle power                         14.67%                14.74%
IR drop, top VDD / VSS             0.15% / 0.21%         0.13% / 0.22%
Top coverage, lines / branches     99.0% / 98.3%         99.0% / 98.3%
Top mutants, all / control         29 of 30 / 20 of 20   29 of 30 / 20 of 20
Top spares, largest distance       1,366, 167.4 um       1,378, 188.6 um
Die utilization, placed            64.9%                 64.8%
Top proof against the RTL          not decided           equal, 40 s
Extra DRC, raw top markers         21                    16
=================================  ====================  ====================

The top's hold slack fell by 34 ps, at the data input of a covariance bank
(``u_rls.bank_state_data[33]`` to ``A_DIN[33]`` of bank 0, fast corner),
and the flat hold at the fast corner by 42 ps. Both stay positive, and the
flow's hold margin was not changed. The 16 raw markers of the kit's extra rules
are minimum-area markers on Metal2 to Metal4 (``M2.d``, ``M3.d``,
``M4.d``), and a script that read the report placed all 16 inside the
outlines of the black-boxed lanes, as in release 1.4.

3 Record
========

A whole run of the top on commit dace3a9 with ``--record``, from the same
build folder and its own output folder, then wrote every figure of the
top's record from this layout. Its figures equal those of the passing
``--release`` run, and its other checks passed::

    SIGNOFF PASS tfb_top: 30 passed; not applicable: frozen, rebuilt, faults, record

4 Not run
=========

The stricter antenna deck for nets into the lanes was not run.
