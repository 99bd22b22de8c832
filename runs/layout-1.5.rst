.. ---------------------------------------------------------------------------
.. layout-1.5.rst
.. Clock layers and the top's equivalence proof
.. ---------------------------------------------------------------------------

==============================================
Clock layers and the top's equivalence proof
==============================================

1 Starting point
================

Release 1.4 left two of the project's own checks open at the top, both in
``signoff/pending``. The trunk and tree nets had 51.5% of their wire on
Metal5 and TopMetal1 against the 90% that ``make clock-layers`` asks, and
the proof of the finished top against the RTL (``make equiv-spares-top``)
left one compare point undecided. Release 1.5 mends both in a new run of
the top. Its engine, bench and model are those of release 1.4, and the
lane's layout is that of release 1.4, byte for byte.

2 Clock layers
==============

Three earlier attempts are in ``runs/layout-1.3.rst``. The global router's
clock layer range binds only clock nets that reach no register, its range
per net left the guides unchanged, and a first route of every net on the
two layers overflowed. The 242 nets kept their upright runs on Metal4.

The routing stage now rewrites the guides of the nets that carry the clock
rule after global routing and antenna repair, and before detailed routing.
A gcell that holds a pin of the net keeps its guides and gets the stack
from Metal1 to TopMetal1. Every other guide goes to Metal5 if it runs
across and to TopMetal1 if it runs upright (both, for a single gcell), and
is widened to three gcells, since a wire at twice the width and spacing
does not fit one. The steps were judged on the routing stage of the
release 1.4 top, each a run of about 20 s:

=========================================  ========  ========  =========  =========  ==========
Guides of the clock-rule nets              Metal5,   Metal4    Metal2,    TopMetal2  Router
                                           TopMetal1           Metal3                violations
=========================================  ========  ========  =========  =========  ==========
Release 1.4, as routed                     51.5%     27.5 mm   2.0 mm     --         0
Runs of more than a gcell moved, 1 wide    60.9%     10.9 mm   7.8 mm     5.3 mm     0
The same, 3 gcells wide                    62.2%     9.9 mm    7.8 mm     5.6 mm     0
Detailed routing stopped at TopMetal1      72.0%     10.3 mm   7.0 mm     --         0
Every guide outside a pin gcell moved      91.4%     4.5 mm    0.9 mm     --         0
=========================================  ========  ========  =========  =========  ==========

With TopMetal2 open the detailed router took the across runs to TopMetal2,
off their Metal5 guides, so detailed routing of the top now stops at
TopMetal1, which leaves TopMetal2 to the grid. The short tree nets near the
leaves had guides of single gcells on Metal2 to Metal4 only, and came up
once every guide outside a pin gcell was moved. On the release 1.4 top
this gave setup +0.333 ns and hold +0.095 ns in the sign-off's timing
groups, flat timing +0.272 ns and +0.089 ns, and skew 0.319 ns, against
+0.327, +0.096, +0.272, +0.084 and 0.318 ns before.

3 The top's equivalence proof
=============================

The undecided compare point was the register of the weak word's gain test,
whose next state holds the 17 x 13 product ``(|b_h| + |b_v|) max(|phi_h|,
|phi_v|)``, a 30-bit sum and their compare (5,971 gates over 89 inputs).
The proof had no answer within 1,200 s, nor 3,600 s, and a run with the
synthesis stages as hints, which the proof of the synthesized top uses, had
none within 1,800 s either::

    diagnosis: not decided (budget-exhausted): _3372_[0]:data (5971 gates over 89 inputs and registers)
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted 1 compare points are not decided

The synthesized top with the same stages was proved in under a minute, so
the proof lost its way only on the routed netlist. The product is now kept
as a net of its own (``keep`` in ``top_rls``), and the finished top is
proved equal to the RTL in 7 s::

    eqcheck exit 0 after 7 s
    equiv-spares-top: PASS, exit 0

The attribute changes neither the function nor the pipeline. Synthesis with
the lanes' views gives 48,964 cells and 5,635,994 um2 (49,056 and
5,638,010 before), and the die's placed utilization is 64.8% (64.9%).
Registering the product would also have let the proof split, but at 59
flip-flops it would have taken the die to the floorplan check's limit of
65%.

4 The new top
=============

The new top has 265 clock-rule nets, 91.4% of their 66.0 mm of wire on
Metal5 and TopMetal1, and no router violation. Its sign-off timing groups
gave setup +0.339 ns and hold +0.062 ns, and flat timing +0.235 ns setup,
+0.042 ns hold, insertion 2.893 ns and skew 0.319 ns at the slow corner.
The release run of ``runs/release-1.5.rst`` rebuilt it from an empty build
folder and gives the figures of record.
