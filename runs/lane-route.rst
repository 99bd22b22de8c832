.. ---------------------------------------------------------------------------
.. lane-route.rst
.. Lane clock tree, routing and early sign-off
.. ---------------------------------------------------------------------------

=======================
Lane tree and routing
=======================

1 Clock tree
============

A buf_16 takes the clock from the lane's pin to the centre of its load, and
the tree builder balances everything below it, the datapath gate's branch
included, with clusters of eight. The gate sits at the centre of its 858
registers. Its enable comes through logic, not straight from a register, so
the last cell of that logic, an inverter, stands beside it. A first build with the
ungated and gated nets named as separate trees left the gate at a leaf:
its registers came 1 ns after the others. Building from the clock source
with the root kept balanced the two::

    [INFO CTS-0901]  Latency 1224.8 - 1337.1 ps, skew 112.4 ps, largest slew at a register 106.3 ps

The five memories leave the tree before it is built. Each then gets a
buf_4 beside its clock pins, fed from the tree net that, tried with its
real wire, gives a lead closest to 0.3 ns within 0 to 0.4 ns over the
registers that its read data reaches. The leads came to 0.06 to 0.11 ns,
since the taps that lead further lie far from the memories.

2 Port budgets
==============

The first routed lane missed setup by 2 ps on smp_turn at sign-off, behind
2.2 ns of hold padding. The flow had read the SDC before the tree, when the
port delays count from time zero, so every input seemed to race the 1.3 ns
tree. The stages after the tree now read the SDC with the tree flag set,
and hold padding fell from 401 to 215 cells at the tree stage. The same run
showed 112 ports without a buffer; the place stage now runs buffer_ports,
with buffers by hand on scan_en and test_mode, which it passes over.

3 Routing
=========

Pins were first placed before the grid, and seven of them shorted the
strap via stacks at the north rail. The pins now go in after the grid, one
track apart, so that the 84-pin bus groups fit between two stacks. Global
routing ends 4 tracks over the adjusted capacity on 3 gcell edges, all with
free tracks; detailed routing ends with 0 violations, antenna checks with
0 nets after one repair round.

4 Results
=========

The table gives the lane's figures by stage, at the slow corner for setup
and the fast one for hold, in functional mode.

================  =========  =========  ========  ============
Stage             WNS (ns)   TNS (ns)   Hold      Cells
================  =========  =========  ========  ============
place             0.00       0.00       --        20,835
cts               0.00       0.00       +0.10     --
global route      0.00       0.00       +0.10     --
final             0.00       0.00       +0.26     21,346
sign-off          +0.376     0.00       +0.093    --
================  =========  =========  ========  ============

The routed lane holds 21,346 cells (fill aside), 281,393 um2, 64.1% of its
free area, with 260 tree buffers and about 300 hold cells. Sign-off's
slack and electrical groups pass::

    PASS  electrical   19 of 19 items passed, 43 s
    PASS  slack        42 of 42 items passed, 43 s
    figures: period_ns=7.864 setup_slack_ns=0.37598 hold_slack_ns=0.093207

Sign-off's placement, macros, clocks, routing and antenna groups pass on
the same layout.

5 Not checked
=============

KLayout's DRC and LVS decks, the grid, IR drop, equivalence of the routed
netlist, and sign-off's other groups were not run on the lane. The memory
leads fall short of the 0.3 ns aimed at.
