.. ---------------------------------------------------------------------------
.. layout-1.3.rst
.. Flow runs of the release 1.3 layout
.. ---------------------------------------------------------------------------

===========================
Flow runs of release 1.3
===========================

1 Starting point
================

Release 1.3 is laid out as one new run of both levels from the sources,
which now hold the release 1.1 RTL, so no ECO step remains. The runs below
were made with the release 1.1 RTL of the top while its two repairs were
under way, and decided the flow. The lane's RTL is unchanged since release
1.0, so its layout is the one signed off for this release. Each run takes
about a minute and a half for both levels on eight threads, to GDS.

2 Enable registers beside their gates
=====================================

The tree stages placed only the cell that drives a gate's ``GATE`` pin.
Synthesis builds a register reset to 1 as a flop and an inverter, so that
cell was the inverter, and the register stayed where placement had left it.
In the routed lane of commit 2bb0018 the datapath gate stood at
(834.7, 427.1) um, its inverter at (1077.6, 400.7) um and the ``run``
register at (1203.4, 752.2) um, about 700 um from the gate.

The chain is now followed back from ``GATE`` through inverters and buffers
to the register, placed in a row beside the gate and locked. Placed before
the tree, with the gate locked at the centre of its loads, the lane's flow
setup slack fell from +0.45 to +0.08 ns, because the tree builder no longer
chose the gate's place. Placed after the tree, beside the gate where the
tree builder left it, the slack came back to +0.22 ns. The stage fails above
30 um from gate to register, origin to origin.

===================  ====================  ==========
Gate                 Register              Distance
===================  ====================  ==========
lane ``u_gate``      ``run``               16.2 um
``u_adc_gate``       ``adc_clock_on``      13.4 um
``u_rls_gate``       ``rls_clock_on``      9.6 um
===================  ====================  ==========

3 Clock rule and layers
=======================

The tree stage now gives a rule of double width and double spacing to the
port wire, the trunk, the arms and every tree net above the leaves, 249
nets after the tree and 260 in the finished top. The tree builder's own
rule is turned off (``-apply_ndr none``). The rule routed without a
violation.

The clock layer range of the top was set to Metal5 to TopMetal1, but the
trunk and tree still ran their vertical lengths on Metal4. Three ways were
tried on the top's tree database, each judged by the global route guides
of ``clock_trunk_root_net`` and ``clock_trunk_5_net``:

* The clock range Metal5 to TopMetal1 (``set_routing_layers -clock``): the
  guides stayed on Metal4 and Metal5, since the range binds only clock nets
  that reach no register.
* The router's own range on each of the 249 nets: the guides were unchanged.
* A whole global route with every net on Metal5 and TopMetal1, then an
  incremental route of all other nets on all layers: the trunk lay on
  Metal5 and TopMetal1, but 3,694 gcell edges were over capacity after the
  second route.

The finished top has 51.6% of its trunk and tree wire on Metal5 and
TopMetal1. The floorplan check holds the rule, and ``make clock-layers``
holds the layers and fails; the miss stands in ``signoff/pending``.

4 DAC outputs and hold after routing
====================================

With the rule on the trunk, the routed top missed hold at ``dac_data[38]``
by 34 ps at the fast corner (-20 ps at the slow one), where the global
route's estimate had given +180 ps. The estimate reads the long output
wires and their ``max_cap`` buffers 0.15 ns slower than extraction does.
The hold repair of the routing stage therefore never saw the miss, also
with a larger required hold on those outputs. The spare stage, which starts
from the extracted layout, now repairs hold once more in both modes, with a
margin of 0.03 ns. At a margin of 0.10 ns it changed 193 lane nets, whose
new cells filled the channel between the history memories; at 0.03 ns it
changes 7 lane and 87 top nets.

5 Spare stage on the new layout
===============================

The stage failed first on the lane: a tie cell of a history memory's test
pins lay 233.6 um from its nearest cluster, over the limit of 200 um. Two
clusters in the channel between the history memories had spread over 190
and 148 um of row, because the free row there is single sites between
cells. The lane of commit 2bb0018 gave 180.2 um with the same stage, so the
small change of placement from section 2 was enough. Windows weighed by
their longest stretch, a larger reach and further clusters at the cells
left over were tried and gave 233.6 to 623.6 um. The stage now packs a
cluster that spreads over more than 60 um again, in rows 40 um wide at its
window, and lets the cells within 60 um move aside (75 lane and 62 top
cells in the release layout). The lane then gives 180.2 um and the top
179.9 um.

The control nets to buffer were named by hand in release 1.2. The stage now
reads them from the coupling table of its start layout: every net above
0.35 of the supply, 0.05 under the bound, gets a buffer, and the ports get
wider spacing. The buffers are placed before the hold repair, which
otherwise renamed the far half of two top nets (``net2511`` and
``net2622``) and left them at 0.42 and 0.43. The first lane run left
``net897`` at 0.47, since the register of the enable chain kept its
``scan_en`` input on the weak net; only a net driven from the chain keeps
the chain's cells now.

=====================  ==========  ==========
Figure                 tfb_lane    tfb_top
=====================  ==========  ==========
Nets over 0.40 before  7 of 659    10 of 3,280
Buffered               17          29
Nets over 0.40 after   0 of 711    0 of 3,144
=====================  ==========  ==========

6 Router reports
================

``make route-check`` found no violation and no unwired net in the routing
and spare stages of both levels. Its broken inputs fail as they must
(``make route-check-bad``).

7 Scan stitch and crossings
===========================

The first whole top run of the new layout (commit 0e21b25) failed one item
of ``crossings``::

    FAIL  crossings    9 of 10 items passed
          fail reset/presetn: presetn to u_clock.u_apb_reset.stage1: stage 1
          of 2 (u_clock.u_apb_reset.stage1) must feed one flip-flop of its own
          clock and nothing else, and feeds scan_lockup_0,
          u_clock.u_apb_reset.stage2

The stitch orders the flops of each clock by place, and the APB reset
synchronizer's first stage came last among the pclk flops of its chain, so
its next scan cell was a lockup latch. The stitch now puts every second
stage right behind its first stage in the order. ``crossings`` then passed
at both levels (``--only crossings``), and the lane's chains changed too,
so both levels were laid out and signed off again. The tables above come
from the layout before this change. In the release layout the stage's hold
repair changed 19 lane and 115 top nets, 15 lane and 20 top control nets
were buffered, and 0 of 716 lane and 0 of 3,118 top nets stay over 0.40.
