.. ---------------------------------------------------------------------------
.. fir-taps-3-sizing.rst
.. Floorplans re-sized for the three-tap lane
.. ---------------------------------------------------------------------------

=======================
FIR_TAPS = 3 re-sizing
=======================

1 Cause
=======

With four FIR taps the lane was 1485.60 um wide, and the die, two lanes plus
the lane channel and the trunk margin wide at 1.25:1, came to 7.356 mm2,
over the 7 mm2 ceiling. The lane at three taps synthesizes to 18,142 cells
and 232,186 um2 of standard cells.

2 Fix
=====

The lane floorplan now derives its outline in the script. The width comes
from a die area target at 1.25:1. The height comes from the synthesized
standard-cell area, times the placed-to-synthesized growth of 1.159
measured on the four-tap lane (330,482 over 285,142 um2), at 62% of the
core less the memories and their halos. The top takes its die from the lane
view as before, and its band is what the die height leaves between the lane
rows.

A first run at a target of 6.90 mm2 placed both levels, but the die read
64.9% and then 65.0% once the lockup latches came in, on the check's limit.
The target is now 6.95 mm2, 0.7% under the ceiling. The floorplan stages
print the derivation::

    lane 1443.36 x 812.70 um, placed cells 269193 um2 est., free area 439194 um2, 61.3%
    die 2946.72 x 2358.72 um, 6.950 mm2, band 733.32 um, arm channel 350.64 um

3 Results
=========

The table compares the placed layouts. Slack is the worst setup slack at
the slow corner in functional mode, with scan flops, clock gates, 5%
variation and 0.24 ns setup uncertainty, on an ideal clock. The last column
is the current flow, with scan stitched and port buffers in, and the top
synthesized against the routed lane's views.

=======================  ================  ================  ================
Figure                   FIR_TAPS = 4      3, at 6.90 mm2    3, at 6.95 mm2
=======================  ================  ================  ================
Lane outline (um)        1485.60 x 854.28  1438.08 x 812.70  1443.36 x 812.70
Lane placed cells        25,154            20,548            20,835
Lane cell area (um2)     330,482           272,287           274,417
Lane utilization         61.7%             62.6%             62.5%
Lane worst slack (ns)    +0.38             +0.32             +0.30
Top placed cells         52,535            53,191            52,375
Top cell area (um2)      893,452           934,200           898,295
Top utilization (own)    62.4%             67.7%             63.3%
Top worst slack (ns)     +0.29             +0.21             +0.07
Total placed cells       153,151           135,383           135,715
Die area (mm2)           7.356             6.892             6.950
Die utilization          --                64.9%             62.8%
=======================  ================  ================  ================

WNS and TNS are 0.00 at both levels in every run. The floorplan check
passes at both levels, die.area included.

4 Weaknesses
============

The margin under the ceiling is 0.05 mm2. The top's cell area moved by 4%
between synthesis runs against the placed and the routed lane views, so the
top's utilization is not settled until its netlist is.
