.. ---------------------------------------------------------------------------
.. initial-word-deferral.rst
.. Deferred steps of the initial covariance word
.. ---------------------------------------------------------------------------

=============================================
Deferred steps of the initial covariance word
=============================================

1 Cause
=======

Release 1.5 takes the first update of the initial word (``Q = I/16``) where
its gain row passes the gain test of step 7. With ``B = [0 1.5; -0.6 0]``,
``z'Bz`` is +0.9 or -0.9, so ``alpha`` from the initial word is about 2.8 or
-0.8. A sample of the negative pair lies at a gain ratio of 0.27 to 0.33, is
taken, and takes ``D`` to saturation, for example ``D = [-2048 2047; 944 80]``
at turn 5 of slot 3 of lane 0. In closed loop with ``T(0) = -0.5 I`` the
bunch of 37 of the 1,984 slots leaves the ADC range (draw 0, 4,000 turns).
Release 1.1 skips that sample at the bound, because ``Q`` grows, and takes a
sample of the positive pair, whose ``alpha`` of 2.8 shrinks ``Q``.

A trace of the failing slots shows that the harm is always done by the
first step from the initial word itself, or by a sample with ``alpha`` near
0 that the weak-word rule takes at ``lambda/2`` and that grows ``Q`` to
``E = 1``, after which the next negative step saturates ``D``. A rule that
skipped every such sample of the initial word, as release 1.1 does, kept
every bunch of draw 0 in range but never starts
``[-0.25 0.5; -0.5 -0.25]`` at ``A = 64``, whose every sign pair gives an
``alpha`` near -1 and a growing ``Q``.

2 Rules tried
=============

Each rule was applied to the model (scripts outside the repository) and run
over all 1,984 slots with ``[0 1.5; -0.6 0]`` (W2, ``T(0) = -0.5 I``,
``d = 0.6``, 2 LSB rms, 3,300 turns), with the open-loop
``[-0.25 0.5; -0.5 -0.25]`` at ``A = 64`` (case 2, 2,400 turns), and with
the convergence table over seeds 1 to 20 (720 runs). ``Below 1.1`` counts
the cases of the table that converge in fewer runs than in release 1.1
(567 runs).

==================================================  ==========  =============  ======  ========
Rule                                                W2 beyond   Case 2, slots  Table   Below
                                                    range       not within 5%  runs    1.1
==================================================  ==========  =============  ======  ========
Release 1.5                                         37          0              647     0
Release 1.1                                         0           1,980          567     --
Skip negative alpha that grows Q, every weak word   0           1,980          647     0
Same, unclamped alpha only                          16          --             647     0
Same, initial word only                             0           1,980          647     0
Keep D where alpha is negative                      255         --             --      --
Limit the step of D to 0.25 / 0.5                   6 / 36      --             --      --
Initial word ``E = 5`` / ``E = 6``                  16 / 1      --             --      --
Defer negative alpha that grows Q (15 times)        0           0              647     0
Defer ``alpha < lambda/2`` that grows Q             0           0              640     0
Defer ``alpha < lambda/4`` that grows Q (chosen)    0           0              646     0
Also defer negative alpha that keeps Q              0           --             637     2
==================================================  ==========  =============  ======  ========

Keeping or limiting ``D`` without skipping the sample in ``Q`` made W2
worse, since the next step starts from a ``Q`` that holds a sample which
``D`` does not. A stronger initial word slowed the pure coupling (last slot
3,370 and 3,722 turns) and drove 26 and 261 bunches of ``diag(1, -1)`` out
of range. Deferring up to ``lambda/2`` also held the first sample of the
growing ``diag(1, -1)`` starts from ``D = I``, whose ``alpha`` lies just
below ``lambda/2``, and lost two seed-1 cases of the table and the review's
guard case. Deferring negative samples that do not grow ``Q`` mended the
two remaining W2 draws below but delayed ``-I`` from a saturated start by
one update, which lost a run in two cases against release 1.1.

3 Result
========

An update of the initial word (``M21`` from 0 to 14) whose ``alpha`` is
below ``lambda/4`` and whose ``Q`` would grow is deferred: ``D`` is kept and
the word is written back with ``M21`` raised by one (specification, sections
6.4 and 6.6). Over the model's slot sweeps (``model/slot_sweep.py``):

======================================  =====  ==========  ==============  ==========
Case                                    Draws  Beyond      Last slot       Outside 5%
                                               range       within 5%       at 2,400
======================================  =====  ==========  ==============  ==========
W2, ``[0 1.5; -0.6 0]``                 8      0 or 1      1,281 to 3,568  0 or 1
``[-0.25 0.5; -0.5 -0.25]``, A = 64     4      0           579 to 666      0
``[0 1; -1 0]``, ``T(0) = -0.5 I``      9      0           2,547 to 3,033  2 to 8
``diag(1, -1)``, ``T(0) = -0.3 I``      4      0           1,920 to 2,595  0 to 1
======================================  =====  ==========  ==============  ==========

The pure coupling and ``diag(1, -1)`` figures equal those of release 1.5.
In the W2 draw at seed offset 20,000 slot 797 keeps two deferred samples,
then meets a negative ``alpha`` of -1.56 that does not grow ``Q``, takes it,
and its bunch leaves the range. Release 1.1 loses the same bunch. The other
seven draws keep every bunch in range. The convergence table over seeds 1 to
4 equals that of release 1.5, and 646 of the 720 runs over seeds 1 to 20
converge.

``[-0.25 0.5; -0.5 -0.25]`` at ``A = 32`` still writes no update, because
one plane moves by 8 LSB, below the floor. Any rule that took a sample with
one plane below ``F`` would take the noise of an empty slot that passes
``F`` in the other plane, so the specification states the amplitude that
such a response needs instead (section 6.6).

A deferred update raises no matrix write, because its ``D`` is unchanged,
but loads the lane's ``mtx_addr`` register, from which its write-back takes
the bank address. The engine marks a candidate (initial word, ``alpha``
below ``lambda/4``) with a cause value of its own from stage 9, which stage
26 turns into a deferral where ``Q`` grows and the bound passes, or clears.
Only the count (four bits from stage 23) and the normalisation's shift are
carried besides, 17 flip-flops in all.

A first version carried the old ``D`` from stage 21 to stage 26 and sent it
again, and a second carried the candidate flag in a pipe of its own. The
floorplan check holds the die to 62 +- 3% used:

==============================================  =========  ===========  =========
Engine                                          Registers  Synthesis    Die used
                                                in top     cells        (placed)
==============================================  =========  ===========  =========
Release 1.5                                     8,174      48,964       64.83%
Old ``D`` sent again (stage 26)                 8,452      49,889       65.6%
No matrix write, flag pipes                     8,213      49,300       64.997%
No matrix write, cause value (released)         8,191      49,263       64.91%
==============================================  =========  ===========  =========
