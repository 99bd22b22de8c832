.. ---------------------------------------------------------------------------
.. weak-prior-rule.rst
.. Identification from the initial covariance word
.. ---------------------------------------------------------------------------

=========================================
Identification from the initial word
=========================================

1 Cause
=======

The initial covariance word (``Q = I/16``, ``E = 3``) is meant to be a weak
prior that the first updates overrule. For two families of responses every
update from it was skipped, and since a skip leaves the word unchanged, the
same skip followed at every later update. Where ``z'Bz = 0`` for every sign
pair (``B = diag(1, -1)``, the pure coupling ``[0 1; -1 0]``) ``alpha``
equals ``lambda``, the rank-one step triples the largest mantissa, and the
right shift to ``E = 2`` met the exponent bound (``Ebound = 14``). Where
``z'Bz`` is near ``-16 lambda / A`` for every pair (``[-0.25 1; -1 -0.25]``
and ``-I/4`` at ``A = 32``) ``alpha`` is near 0 and the alpha test skipped.
Fed an open-loop plant with the probe alone, the release 1.1 model gave::

    diag(1, -1)          {'bound': 2000}   D = I after 2000 updates
    [0 1; -1 0]          {'bound': 2000}   D = I after 2000 updates
    [-0.25 1; -1 -0.25]  {'alpha': 2000}   D = I after 2000 updates

A plain gain step on ``D`` with ``Q`` held is unstable for these responses,
so the word itself has to move. The bound exists to stop ``Q`` growing as
``lambda^-n`` once identification has run and the response disappears. It
has no such role at the initial word, whose ``Q`` is far above the bound.

2 Fixes tried
=============

Each form was applied to the model and run on the convergence table with
seeds 1 to 4, on a closed loop of 496 slots with pure coupling and the reset
``D`` (``x(n+1) = 0.6 x(n) + B u(n) + v``, taps ``-0.5 I``, 800 turns) and on
an empty slot with 3 LSB rms of ADC noise for 80,000 turns, seeds 1 to 4.
Every form takes the bound at ``E = 0`` for a word with ``E`` of 3 or less
(a weak word). They differ in what replaces the alpha skip of a weak word.

===============================  =========  =======  ===========  ============
Form                             Seed 1     Runs of  Closed loop  Empty slot,
                                 of 36      144      at D = I     passes
                                                                  written
===============================  =========  =======  ===========  ============
None (release 1.1)               27         108      2            5 of 12
Q doubled, D kept                30         121      3            --
Q halved twice, D kept           29         117      0            --
den held at l/2                  32         122      0            12 of 12
den held at l/2, both planes     31         121      0            5 of 12
at the floor (taken)
===============================  =========  =======  ===========  ============

Doubling ``Q`` on an alpha skip walks a scalar word down to ``E = 0``, where
the next step for ``z'Bz = 0`` needs ``Q`` to grow past the field, and three
slots stopped there for good. Halving it twice always clears the alpha test,
but the word at ``E`` = 5 or 6 is no longer weak, and in open loop
``[-0.3 0.5; -0.5 -0.3]`` stalled at the bound (1,997 of 2,000). Widening the
weak range for the bound to ``E`` of 5 to 7 lost six to eight runs that
release 1.1 converges.

Holding ``|den|`` at ``l/2`` is an exact step of ``Q`` and ``D`` with the
sample weighted by 2/3 to 2, so ``Q`` stays the inverse of the weighted sum
and no scalar word is left behind. On its own it wrote every noise sample of
an empty slot that passed the floor, where release 1.1 skipped about half at
alpha or the bound, which raises the rate of review case E1. Asking for
motion at the floor in both planes keeps the empty slot exactly as in release
1.1, since its noise passes the floor in one plane almost every time.

3 Choice
========

An update of a word with ``E`` of 3 or less, whose ``|phi_h|`` and
``|phi_v|`` are both at or above the floor in use ``F``, takes ``|den|`` as
``l >>> 1`` (with the sign of ``den``) where the alpha test would skip it,
and meets the bound at ``E = 0`` instead of ``Ebound``. Once ``E`` has risen
above 3 it never returns to the weak range while ``Ebound`` is 4 or more, so
an identified slot is bounded as before. With the rule, the open-loop plant
gave::

    diag(1, -1)          2000 written   within 5% from update 22, final 0.008
    [0 1; -1 0]          2000 written   within 5% from update 16, final 0.008
    [-0.25 1; -1 -0.25]  2000 written   within 5% from update 17, final 0.008

``-I/4`` now identifies as far as ``D`` can go: its inverse ``-4 I`` lies
outside the Q2.10 range, so ``D`` stops at -2048.

4 Results
=========

The figures before and after are listed below. The convergence table counts
runs within 5% inside 16,000 turns with seed 1, and over seeds 1 to 4 runs
within 5% at the end. The review cases come from ``model/review_cases.py``.

============================================  =====================  =====================
Figure                                        Release 1.1            Weak-word rule
============================================  =====================  =====================
Table cases, seed 1                           27 of 36               31 of 36
Table runs, seeds 1 to 4                      108 of 144             121 of 144
Closed loop, 496 slots, 800 turns             11 over 5%, 2 at I,    15 over 5%, none at
                                              largest 1.999          I, largest 0.070
Closed loop, 496 slots, 1,200 turns           0 over 5%              0 over 5%
Empty slot                                    1000 motion, drift 0,  unchanged
                                              5% after 452 turns
Empty slot, ADC noise 2 LSB rms               1000 motion, drift 0,  unchanged
                                              5% after 220 turns
Beam loss                                     500 motion, drift 0,   unchanged
                                              5% after 4 turns
Dead plane                                    42 written, 20         unchanged
                                              motion, 438 bound,
                                              drift 78, 5% after
                                              2,828 turns
E1, 80,000 empty turns at 3 LSB rms           12 passes, 5 written   unchanged
E1, 80,000 empty turns at 3.5 LSB rms         131 passes, 98         unchanged
                                              written
============================================  =====================  =====================

Two runs that converge in release 1.1 no longer do: ``diag(1, -1)``, ``0``,
``-0.3/-0.3`` with seed 2 and ``diag(1, -1)``, ``0``, ``-0.5/-0.5`` with
seed 3, which release 1.1 brought within 5% only at turn 20,252. Release 1.1
skipped their first two updates at the bound by chance; with the rule the
first update sets ``D`` near ``2 zz'`` and the loop grows. ``coupled``,
saturated, ``-0.5/-0.5`` now recovers but only from turn 22,220, so the model
keeps it as an expected failure. The closed loop leaves no slot at ``D = I``
but has four more slightly over 5% at turn 800, because the first update
from the weak prior moves ``D`` to saturation in many slots.

``python3 -m pytest -q model`` gave 145 passed, 9 failed and 12 expected
failures with the new tests on the release 1.1 model, and 160 passed and 8
expected failures after the change. Tests that fixed the old rule on the
initial word now use a word at ``E = 5``, and the release 1.0 comparisons
run with the rule patched out, since ``MOTION_FLOOR`` = 0 alone no longer
gives release 1.0. With the floor at 0 the empty slot writes all 1,000
updates (713 in release 1.0) and ``D`` saturates as before.

5 Engine
========

Stage 8 feeds the reciprocal ``l >>> 1`` in place of ``|den|`` for such an
update, and the covariance stage takes 0 as the bound. A one-bit flag of
both planes at the floor runs from stage 1 to stage 23. Synthesis of
``top_rls`` alone with a plain 7.864 ns clock gave::

    before  42194 cells, 6974 of them registers, area 1274068.1; the clock
            of 7.86 ns is met with 0.03 ns to spare
    after   42240 cells, 6997 of them registers, area 1274453.9; the clock
            of 7.86 ns is met with 0.03 ns to spare

The unit bench of the engine passed with seeds 1 and 2 and no vector
mismatch, and the engine before the change failed the seed 1 vectors with
1,486 errors.

6 Not checked
=============

The unit bench holds ``MOTION_FLOOR`` at 0, so the motion test of the rule
is checked in the RTL only through the testbench cases, which run with the
reset floor. The top was not synthesized, and neither layout, timing after
layout nor equivalence was run. The stage 8 path of the comparator and the
multiplexer into the reciprocal was not timed on its own. The seed losses
above come from the weak prior itself (review case E1 also rests on it),
which this rule does not strengthen.
