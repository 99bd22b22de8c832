.. ---------------------------------------------------------------------------
.. drc-extra.rst
.. The kit's extra DRC rules on the top's GDS
.. ---------------------------------------------------------------------------

==========================
Extra DRC rules on the top
==========================

1 Runs
======

The top's whole sign-off run leaves out the kit's extra rules for their run
time. ``make drc-extra`` runs the sign-off DRC alone with them turned on, in
a copy of the top's configuration, on the top's GDS. The runs are listed
below.

==========  ========================  ================  ==========================================
Run         GDS                       Time              Result
==========  ========================  ================  ==========================================
1           commit 168691c            77 min            sign-off PASS, 13 markers in the raw deck
2           first probe engine        stopped after     stopped when the top was laid out again
            layout, lane pins 0.8 um  40 min
3           commit 4b45252 (final)    stopped after     stopped to give its memory to the top's
                                      98 min            whole sign-off run, which it would have
                                                        pushed out of memory
4           commit 4b45252 (final)    60 min            sign-off PASS, 6 markers in the raw deck
5           release build, commit     41 min            sign-off PASS, the same 6 markers, each
            7903d1b                                     meeting the rule on the whole layout
==========  ========================  ================  ==========================================

2 Markers of run 1
==================

Sign-off passed with the extra rules, but the raw report of the minimum
area deck held 13 markers, all at lane pins on the band edge, which
sign-off takes as part of the lane's black box.

::

    Rule M2.d: 3 error(s)      Min. Metal2 area (um2) = 0.144
    Rule M4.d: 10 error(s)     Min. Metal4 area (um2) = 0.144
    'M4.d' tfb_top polygon: (1536.38,1548.395;1536.58,1548.395;1536.58,1548.915;...)

At that point the lane's 0.2 x 0.52 um pin on Metal4 joins the lane's Via3
from Metal3 below and the top's Via4 from Metal5 above, and the merged
shape is 0.2 x 0.71 um, 0.142 um2. The lane's own run passes, because there
no Via4 lands on the pin. The fix is at the cause: every lane pin is drawn
0.8 um long (0.16 um2), so a pin meets the rule alone whatever lands on it.
The other extra decks of run 1 (front, back, wells and the first four
extra sets) gave no marker.

3 Markers of run 4
==================

Run 4 started after the whole sign-off runs and ended with the sign-off
DRC passing with the extra rules::

    PASS  drc          3 of 3 items passed, 3583 s
            note: black boxes, not checked inside: tfb_lane (passed in build/signoff/tfb_lane/report.json)

Every raw deck but the minimum area set is free of markers (front, back,
wells and extra sets 0 to 4). The minimum area set holds the markers
below, which sign-off takes as the lanes' own.

::

    Rule M2.d: 3 error(s)
    Rule M3.d: 1 error(s)
    Rule M4.d: 2 error(s)
    'M2.d' polygon: (1185.82,1547.555;1185.82,1548.075;1186.02,1548.075;1186.02,1547.555)
    'M3.d' polygon: (1458.125,1631.18;1458.125,1631.38;1458.645,1631.38;1458.645,1631.18)

All six lie inside the outline of a lane, one to 85 um from its band edge,
on lane shapes of 0.2 x 0.52 um where a via stack lands. The lane pins
themselves no longer fail. The M2.d marker above is a lane pad with a Via1
and a Via2 on it. The lane's own checked GDS holds the same pad and vias,
and its run with the extra rules finds no marker there. Merged with the
vias' pads (0.20 and 0.21 um wide) the shape is about 0.145 um2, just over
the rule, whereas each marker is the 0.2 x 0.52 um pad alone. Section 4
settles them.

4 Markers of runs 4 and 5 measured on the whole layout
======================================================

The layout that the sign-off DRC checks (``checked.gds`` in the run's
folder) holds the top's shapes and, within the lanes' outline, only the
wires drawn in the lane cell itself: the lanes' via cells and standard
cells are cut out with the black box. A lane pad whose vias are cut is then
left alone at 0.2 x 0.52 um. ``make drc-markers`` (``flow/drc_markers.py``)
takes every marker of every raw report of the run, merges the shapes of
that layer under it in the whole top GDS, lanes and vias included, and
compares the merged area with the rule's minimum, read from the report.
Only a merged shape that covers the whole marker counts. It fails on a
marker of any other rule and on a marker that no shape covers. Its result
on run 5, on the release build of commit 7903d1b (release record), whose
raw reports hold the same six markers as run 4::

    PASS M2.d at (1185.920, 1547.815) in a lane outline: marker 0.1040 um2, merged shape in the layout 0.1449 um2, minimum 0.144
    PASS M2.d at (1344.800, 1548.235) in a lane outline: marker 0.1040 um2, merged shape in the layout 0.1449 um2, minimum 0.144
    PASS M2.d at (1730.400, 810.065) in a lane outline: marker 0.1040 um2, merged shape in the layout 0.1449 um2, minimum 0.144
    PASS M3.d at (1458.385, 1631.280) in a lane outline: marker 0.1040 um2, merged shape in the layout 0.1449 um2, minimum 0.144
    PASS M4.d at (1300.160, 1549.148) in a lane outline: marker 0.1330 um2, merged shape in the layout 0.1449 um2, minimum 0.144
    PASS M4.d at (1778.880, 810.905) in a lane outline: marker 0.1040 um2, merged shape in the layout 0.1449 um2, minimum 0.144
    6 markers measured, 0 failed

Every other raw report of run 5 (front, back, wells, extra sets 0 to 4)
holds no marker.

``make drc-markers-bad`` measures the same markers on ``checked.gds``,
where all six fail at 0.104 and 0.133 um2, as the deck found them; the
target passes only when the check fails there. Each pad is a lane pad with
the Metal enclosures of a Via1 and a Via2 (or Via2 and Via3) on it, which
join it to 0.1449 um2, 0.0009 um2 over the rule; the lane's own run with
the extra rules checks the same shapes whole and finds no marker.

As a cross-check, the kit's minimum-area deck was also run once by hand,
outside the project's targets, on six flattened 30 x 30 um windows of the
whole top GDS of run 4, one around each marker. It reported markers only where the
windows cut shapes at their edges, none at the six places.

The six markers are therefore an effect of the lanes' black boxes in the
layout that the sign-off DRC reads, and not of the layout: the item is
closed. The 13 markers of run 1 were real (lane pins with a via landing
from above, 0.142 um2 merged) and were fixed at their cause.

5 Not run
=========

The stricter antenna deck for nets into the lanes was not run.
