.. ---------------------------------------------------------------------------
.. spares-release-1.2.rst
.. Spare cells and control-net repair of release 1.2
.. ---------------------------------------------------------------------------

===========================================
Release 1.2 spare cells and control nets
===========================================

1 Stages
========

Release 1.2 adds spare cells to both levels and mends the control nets
whose coupling noise passed the bound, with no change of function. Each
level has a scripted stage on its routed database (``make spares-lane``,
``make spares-top``, ``flow/spares.tcl``): the lane starts from the routed
release 1.0 lane, and the top from the routed release 1.1 top with the 1.2
lane's views. The stage removes the fill, places the clusters of the level's
plan (``flow/tfb_LEVEL/spares_plan.tcl``) into free stretches of row with
every kept cell locked, buffers and spaces the listed control nets
(``flow/control_nets.tcl``), routes the new and changed nets by incremental
global route and the router's ECO pass, and then repairs antennas, fills and
extracts. The spare plan is given in the specification, section 12, and the
noise bound in section 13.

2 Placement
===========

Each stage measured its clusters as below. The largest distance is from
any logic cell to the farthest cell of its nearest complete cluster.

=============================  ============  ============
Figure                         tfb_lane      tfb_top
=============================  ============  ============
Clusters of twelve spares      36            90
Sets beside the RLS engine     --            3 (226 spares)
Spares                         432           1,306
Tie cells                      144           444
Control buffers                5             10
Largest distance (limit 200)   180.2 um      172.6 um
Largest cluster box            101.5 um      98.3 um, RLS sets 244 um
Utilization before             63.77%        67.40%
Utilization after              65.41%        69.01%
Nets to route                  154           467
=============================  ============  ============

The first plan put each cluster at the centre of its tile's logic and let
the legalizer find room. In the lane 40 cells then moved over 12 rows, a
spare flip-flop by 95 um, because the centres lay in full rows. Clusters
now start at the nearest window with free row and are packed into the free
stretches of the old fill, so no cell is legalized. With tiles of 150 um
the clusters came to 1,296 spares at the top, 2.4% of its cells, and with
200 um a cell of the ADC column lay 235 um from every cluster. Tiles of
180 um with a second pass for cells beyond 140 um gave 2.0% at both levels
within the limit.

3 Global route
==============

The lane's incremental global route of 154 nets stored no congestion
marker; its report holds only the one marker of the release 1.0 route. At
the top the route of 467 nets first left an overflow of 170 tracks, and
after rerouting with the nets around it::

    [INFO GRT-9010] 68 gcell edges exceed the adjusted capacity by 113 tracks; all have free tracks.

Of the 68 edges, 63 lie in the channel between the upper lanes, on the
three control ports whose wires now keep two free tracks to each side
(``scan_en`` 33, ``presetn`` 31, ``test_mode`` 18 markers, some shared),
and five in the band on two new control buffers' nets. The tie nets of the
spares add none. Every edge has free tracks, so the route was taken to
detailed routing, which ended with no violation at both levels. The top's
global route put jumpers on six nets against antenna faults, and
``check_antennas`` then found none at either level.

4 Control nets
==============

``make coupling`` reported the start databases and ``make coupling-spares``
the 1.2 levels. The nets over the bound of 0.40 before the stage, and each
after it, are listed below. For a buffered net the figure after is the
larger of the driver's short stub and the new buffer's net.

========  ==============  ====================  ======================  ======  ======
Level     Net             Driver before         Wire before (um)        Before  After
========  ==============  ====================  ======================  ======  ======
tfb_top   ``presetn``     port, buf_4           M4 834, M5 25, M2 3     0.40    0.28
tfb_top   ``test_mode``   port, buf_4           M2 345, M4 495          0.52    0.33
tfb_top   ``scan_en``     port, buf_4           M4 840                  0.41    0.32
tfb_top   ``_032086_``    inv_1 (ADC gate)      M5 745, M3 97, M4 41    0.56    0.20
tfb_top   ``_000048_``    sdfrbpq_1             M3 89                   0.42    0.14
tfb_top   ``net11780``    buf_1 (scan_en)       M5 722, M4 139          0.44    0.16
tfb_top   ``net2506``     buf_1 (scan_en)       M5 663, M3 180          0.43    0.20
tfb_top   ``net600``      buf_1 (reset tie)     M5 797, M3 79           0.48    0.22
tfb_top   ``net892``      buf_1 (reset tie)     M5 604, M4 80, M3 71    0.46    0.16
tfb_top   ``net1720``     buf_1 (reset tie)     M4 290, M5 306, M3 139  0.45    0.17
tfb_top   ``net1735``     buf_1 (reset tie)     M5 485, M3 201, M4 123  0.44    0.18
tfb_top   ``net1662``     buf_1 (reset tie)     M5 226, M3 166, M4 122  0.42    0.15
tfb_top   ``net1117``     buf_1 (reset tie)     M5 173, M3 62           0.41    0.20
tfb_lane  ``net378``      buf_1 (reset tie)     M3 54                   0.51    0.21
tfb_lane  ``net362``      buf_1 (reset tie)     M4 172, M3 145          0.43    0.19
tfb_lane  ``net332``      inv_1 (reset tie)     M5 205, M4 48           0.42    0.18
tfb_lane  ``_16862_``     tiehi (reset tie)     M4 319, M3 106, M5 107  0.41    0.19
tfb_lane  ``net326``      buf_1 (reset tie)     M4 206, M2 57           0.40    0.20
========  ==============  ====================  ======================  ======  ======

The top went from 13 of 2,873 nets over the bound to none of 2,996, its
worst now ``net752`` of the reset tie tree at 0.39, and the lane from 5 of
665 to none of 706, its worst ``net328`` at 0.39. ``core_rst_n`` stays at
0.14. The three ports cannot have a buffer at the pin, because the channel
where the north pins stand has no rows, so their wires were spaced instead.
``make coupling-bad`` fails on the release 1.1 top, as it must.

The layout tool's own warning on ``presetn`` (0.67 of the supply) does not
follow spacing or the neighbours' edges, only the port's driving cell and
the net's capacitance (Cedaredge-TFB tools, section 5.5), so it stands as
before. The stage runs no repair, so it does not print it. The project's
report, which rests on the extracted couplings, stands in for the crosstalk
check that the sign-off does not have.

5 Sign-off
==========

5.1 First runs
--------------

A whole ``--record`` run of the first 1.2 lane passed all 30 checks, with
``frozen`` and the size goals met (576 cells added, 240 nets rerouted). The
first whole run of the 1.2 top then failed ``routing`` alone::

    FAIL  routing      5 of 6 items passed, 2441 s
            fail rules/Short/Metal2: 16 in .../routing/violations.txt: dac_data[12] and
            inst:u_lane0 at 1458.720 661.500 um, dac_data[12] and inst:u_lane0 at ...

Two spare clusters of the lane stood at its east edge, and their tie nets,
with one neighbour that the router moved, ran inside the 5 um band that the
lane's abstract keeps open. The 1.2 abstract then showed wiring there that
the 1.0 abstract had not, while the top's database, routed around the 1.0
abstract, had ``dac_data`` and ``test_mode`` wires along the lanes' edges.
The stage now keeps every spare 10 um from the die edge, and the lane's
views fail unless the 1.2 abstract equals the 1.0 one but for its first
line. Both levels were built again and run through the sign-off anew.

5.2 Record runs
---------------

Whole ``--record`` runs of both final layouts followed, the lane first.
The lane passed all 30 checks. The top passed 30 checks and failed its
size goals on one figure::

    FAIL  goals        7 of 8 items passed, 0 s
            fail nets_rerouted: 1097 (at most 1000)

The frozen figures of both levels are listed below against the goals that
each configuration set from the plan before its first run.

==================  ============  =====  ============  =====
Figure              tfb_lane      Goal   tfb_top       Goal
==================  ============  =====  ============  =====
cells_added         581           600    1,760         1,800
cells_removed       0             0      0             0
cells_resized       0             0      0             0
cells_moved         0             0      0             0
nets_rerouted       259           400    1,097         1,000
==================  ============  =====  ============  =====

The outline, pins, pin order and the place of every kept cell are
unchanged at both levels, with no exception. At the top the plan counted
454 new nets (444 tie nets and 10 buffer outputs) and 23 changed control
nets, and allowed about 520 neighbours that the router might move, by the
lane's first run (240 nets for 140 new ones). The router moved 634: only
the 13 control nets whose wires the stage removed differ after the global
route, and every other change came in the detailed router's ECO pass, as it
made room for the tie nets in the full rows of the band, about 100 of them
around the three sets beside the RLS engine and 63 in the lanes' channel.
Three quick trials on a copy of the build, counted from the DEF, did not
bring the count under the goal: accepting the global route's overflow left
that route as it was, a cluster window of 900 um of free row in place of
300 um gave the same count, and a spacing of three pitches in
place of four on the port wires gave 1,068. The miss
stands in ``signoff/pending``, so release 1.2 is not signed off. A later
stage could route the tie nets on Metal1 and Metal2 inside each cluster
before the router's pass, or give each tie fewer, nearer loads.

6 Not checked
=============

The coupling estimate is taken at the slow corner only, with every
neighbour switching at once, and takes no credit for the glitch filtering
of the receiving cells. It was checked against the simulator on a lumped
model only (``runs/control-net-coupling.rst``).
