.. ---------------------------------------------------------------------------
.. initial-word-floor.rst
.. Negative first steps below the motion floor
.. ---------------------------------------------------------------------------

===========================================
Negative first steps below the motion floor
===========================================

1 Cause
=======

Release 1.6 defers an update of the initial word whose ``alpha`` is below
``lambda/4`` only where ``Q`` would grow. With ``B = [0 1.5; -0.6 0]``
(review case W2, ``T(0) = -0.5 I``, ``d = 0.6``, 2 LSB rms) the negative
sign pairs give ``alpha`` near -0.8, which grows ``Q`` and is deferred. In
the model's W2 draw at seed offset 20,000, slot 797 defers two such
samples and then meets one whose vertical motion noise has fallen below the
floor::

    t   12 E3 c 0 phi=(47, 18)  z=(-1, 1) alpha=-0.813 ratio=0.309 deferred
    t   20 E3 c 1 phi=(49, 25)  z=(-1, 1) alpha=-0.5   ratio=0.245 deferred
    t   28 E3 c 2 phi=(-49, -8) z=(1, -1) alpha=-1.562 ratio=0.418 written D=((-2048, 2047), (983, 41))

``Q`` does not grow, so the step is taken and ``D`` lands far from
``B^-1 = [0 -1707; 683 0]``. The bunch leaves the ADC range at turn 1,063
and the slot ends at 2.69 from ``B^-1``. A sample of the same kind,
``phi = (52, 6)`` with ``z = (-1, 1)`` and ``M21 = 2``, has ``alpha`` of
-1.87 and takes ``D`` from ``I`` to ``[-1843 2047; 887 136]``
(``model/test_initial_word.py``, ``test_negative_step_deferred``).

Such a step overshoots its own sample: the error left after it has the
opposite sign, ``e / alpha``. It does most harm where ``b`` lies far from
``phi``, since the step moves ``D`` along ``z'`` by ``e / (z'phi)`` or more,
and where one plane shows only noise. The samples of ``-I``, which need the
negative step, have ``phi`` along ``-z`` and a ratio near 1.

2 Rules tried
=============

Each rule was applied to the model (scripts outside the repository) and run
over the convergence table with seeds 1 to 20 (720 runs) and over all
1,984 slots of W2 (4,000 turns). ``Below 1.1`` and ``Below 1.6`` count the
table's cases that converge in fewer runs than in releases 1.1 (567 runs)
and 1.6 (646 runs).

=============================================================  ===============  ======  =========  =========
Rule, for an update of the initial word with negative alpha    W2 beyond range  Table   Below 1.1  Below 1.6
                                                               (draws)          runs
=============================================================  ===============  ======  =========  =========
Release 1.6 (deferred only where ``Q`` grows)                  1 (8)            646     0          --
Deferred where a plane misses the floor                        0 (8)            643     2          3
Deferred where the ratio of ``b`` to ``phi`` is below 1/2      0 (12)           646     0          0
Deferred where the ratio is below 3/4                          --               643     2          3
Deferred where the ratio is below 1/2 and a plane misses       0 (32)           646     0          0
the floor (chosen)
=============================================================  ===============  ======  =========  =========

Deferring every sample with a plane below the floor lost ``-I`` from a
saturated start with seed 2, whose first sample ``phi = (-12, -20)`` has
``alpha`` of -1.0 and a ratio of 0.8 and must be taken. A bound on
``alpha`` alone would defer that sample too and was not run further. A
ratio of 3/4 lost ``-I`` from ``I`` with seed 2. The chosen rule and the
ratio alone give the same table and W2 draws. The chosen rule needs no flag
carried to stage 26, because a candidate whose motion misses the floor is
deferred there whatever ``Q`` does, and a candidate with the floor met in
both planes keeps the growth test of release 1.6.

Two further rules, for the last W2 draw below, were run on the model only:
skipping a negative step of any weak word with a plane below the floor
(the table unchanged) left the next negative step, with both planes above
the floor, to drive the bunch out of range; deferring also an ``alpha``
below ``lambda/2`` whose gain row the test holds and that grows ``Q`` lost
six runs of ``diag(1, -1)`` from ``I`` (640).

3 Result
========

An update of the initial word with ``alpha`` below ``lambda/4`` is
deferred where its motion reaches the floor in both planes and ``Q`` would
grow, as in release 1.6, or where its motion misses the floor in a plane,
``alpha`` is negative and ``2 |b'phi| < (|b_h| + |b_v|) max |phi|``
(specification, section 6.6). The engine adds the second compare beside
the gain test of stage 7 and carries the motion flag from stage 23 to 26,
five flip-flops: 8,196 registers in the top (8,191), 49,208 synthesis
cells, and the die at 64.97% after placement (64.91%).

Over 32 W2 draws (seed offsets 0 to 310,000) no bunch leaves the ADC
range. In 31 of them every slot comes within 5% of ``B^-1``, the last
between turns 998 and 2,140. In the draw at offset 160,000 slot 1783
stays at 1.44 from ``B^-1`` with its bunch in range: its first sample, with
``alpha`` of 0.31 and both planes above the floor, is taken at the weak
word's ``lambda/2`` and grows ``Q`` to ``E = 1`` with ``D`` held, and the
next sample, of ``alpha`` -2.87 from that word, takes ``D`` to saturation.
Release 1.6 meets the same slot in the same way. The convergence table
keeps the count of every case over seeds 1 to 20 (646 of 720).

The bench run ``prior_unequal`` (300 turns over every slot) was repeated
with the bench's seeds 17 to 136 on both engines. Release 1.6 failed with
eight of them (25, 26, 39, 42, 47, 51, 63 and 113: plant samples beyond
the ADC range or a slot over 0.5 from ``B^-1``), the new engine with one,
seed 39, whose six plant samples beyond the range it shares with release
1.6; its cause was not traced. The bench run ``prior_unequal_noise`` takes
seed 42, with which release 1.6 put 193 plant samples beyond the range and
held an entry of ``D`` at saturation.
