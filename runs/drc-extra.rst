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

3 Not run
=========

No run of the extra rules has completed on the final GDS yet, so the fix
is shown by construction and by the lane's clean reroute, not by the deck.
The stricter antenna deck for nets into the lanes was not run.
