.. ---------------------------------------------------------------------------
.. top-trunk.rst
.. Top clock trunk, arms and first routed top
.. ---------------------------------------------------------------------------

=====================
Top trunk and routing
=====================

1 Trunk and arms
================

The core clock enters at the SW corner. The trunk's root buffer stands at
the band's SW corner, and five buf_16 repeaters, 400 um apart at most, carry
the clock up the west end of the band and along its centre line to the die
centre. There one buf_16 drives an arm buffer halfway to each lane's clock
pin and one for the band's own trees. The lanes are mirrored about the
centre, so their four arms have the same length within 30 um. The ADC and
RLS gates sit at the centres of their registers, each enable register
beside its gate. The tree builder then builds below the arms with clusters
of eight, the trunk and arms kept.

2 Routing
=========

The first detailed route stopped on 527 lane pins without an access point:
the lane's abstract closed every layer over the whole lane, its pins
included. The abstract now keeps the lane's real shapes within 5 um of its
edge. The abstract also carries no gate area for the lane's inputs, and
sign-off found three nets into the lanes over the antenna ratio (up to 708
against 200) where the router's check saw none; each of the 456 lane inputs
now has a diode in the band in front of its pin. Sign-off then found 15
reset pins in the band over the slew limit (2.90 ns against 2.51), which
the flow's estimates had not shown; the limits are now repaired again on
the global routes. Global routing ends 477 tracks over the adjusted
capacity on 465 gcell edges, all with free tracks, and detailed routing
with 0 violations; antenna checks find 0 nets.

3 Results
=========

The table gives the top's figures, at the slow corner for setup and the
fast one for hold, in functional mode.

================  =========  =========  ========  ============
Stage             WNS (ns)   TNS (ns)   Hold      Cells
================  =========  =========  ========  ============
place             0.00       0.00       --        52,375
cts               0.00       0.00       +0.10     --
global route      0.00       0.00       +0.10     --
final             0.00       0.00       +0.16     53,976
sign-off          +0.307     0.00       +0.074    --
================  =========  =========  ========  ============

At the tree stage the lane clock pins see the clock at 0.57 to 0.59 ns, the
band's registers from 1.2 to 2.83 ns; the timer spreads core_clk's
registers over 618 ps, derates included::

    [INFO CTS-0901]  Latency 1223.0 - 2659.5 ps, skew 1436.5 ps, largest slew at a register 93.1 ps
    [WARNING CTS-0928] By the timer the registers of core_clk lie 618.1 ps apart, over all ways and edges, derates included.

Sign-off's slack and electrical groups pass, with the lanes timed by their
views::

    PASS  electrical   19 of 19 items passed, 163 s
    PASS  slack        48 of 48 items passed, 164 s
    figures: period_ns=7.864 setup_slack_ns=0.30663 hold_slack_ns=0.074042

The placement, macros, clocks, routing and antenna groups pass as well.

4 Weaknesses
============

The band's registers come up to 1 ns after the lanes' own (0.6 ns to the
pin and about 1.3 ns inside), which the lane views carry but flat timing
has not confirmed. The tree builder, not the arms, set the band's latency,
and no hand balancing of the arms against the band was done. The trunk
runs over no rows on its first 800 um, from the pin to the band. DRC, LVS,
the grid, IR drop and equivalence were not run on the top.
