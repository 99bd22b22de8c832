.. ---------------------------------------------------------------------------
.. weak-word-step.rst
.. The step of D from a weak covariance word
.. ---------------------------------------------------------------------------

==================================
The step of D from a weak word
==================================

1 Cause
=======

Release 1.3 writes the first updates from the initial word (``Q = I/16``,
``E = 3``) for every response, holding the alpha test at ``l/2`` and the
exponent bound at ``E = 0`` for a weak word. Where ``z'Bz = 0`` for every
sign pair (``B = diag(1, -1)``, the pure coupling ``[0 1; -1 0]``) the gain
row ``b' = z'Q`` of that word is orthogonal to the motion ``phi``, which is
about ``A B z``. The matrix step is then about ``(A/16) (I - D B) z z'``. It
does not change ``D phi`` and at ``A = 32`` it takes entries of ``D`` to
saturation. In closed loop such a ``D`` can make a damped loop grow within a
few turns. Once the bunch pins the ADC, ``phi`` of that plane reads 0 and the
later updates fit the clipped motion.

The release 1.3 model was run over all 1,984 slots through the engine's
schedule with the plant ``x(n+1) = 0.6 x(n) + B u(n) + v`` (2 LSB rms),
``A = 32``, ``K = 10``, the reset ``D = I``, which damps both loops::

    [0 1; -1 0], T(0) = -0.5 I, 9 noise draws, 2,400 turns:
        3 draws end with a slot far from B^-1 (error 2.6 to 3.0), 2 of them
        with the bunch beyond the ADC range (index 325, offset 50,000:
        4,759 LSB, error 2.64)
    diag(1, -1), T(0) = -0.3 I, draw 0:
        45 bunches beyond the ADC range by turn 50, 71 by turn 400
        D saturated in every slot by turn 50
        74 slots outside 5% at turn 2,400

Open-loop identification of these responses was slower than stated: with
the bunch drifting back (``x(n+1) = 0.995 x(n) + B u(n) + v``, 1.5 LSB rms,
no taps) the last slot came within 5% at turn 1,471, about 180 updates. The
figure of 16 to 22 updates came from a test that took the signs of
successive updates from successive LFSR states, not from the engine's
schedule.

2 Rules tried
=============

Each rule was applied to the model (scripts outside the repository) and run
on both closed-loop cases above (two noise draws of the pure coupling, one
of ``diag(1, -1)``, more for the chosen rule), the open-loop case, and the
convergence table with seeds 1 to 4. ``Lost`` counts the seed-1 runs that converge in
release 1.3 and the runs over seeds 1 to 4 that converge in release 1.1
(``converged`` as ``model/convergence.py`` counts it), which the rule no
longer brings within 5%.

==================================  ===============  ===============  ==========  =========  =======
Rule (weak word: E of 3 or less)    Pure coupling    diag(1, -1)      Open loop,  Table,     Lost
                                    beyond range /   beyond range /   last slot   144 runs   1.3 / 1.1
                                    outside at 2400  outside at 2400
==================================  ===============  ===============  ==========  =========  =======
Release 1.3 (bound 0)               0 to 1 / 1       27 / 74          1,471       121        0 / 2
Release 1.1 (no weak rule)          0 / 0            54 / 1,302       never       108        4 / 0
D step limited to 128 or 256 LSB,   0 to 1 / 1 to    0 to 25 / 133    not by      not run    not run
every word                          22               to 169           2,400
Weighted step (D and Q) to 128 or   0 / 210 to 287   830 to 1,154 /   not by      not run    not run
256 LSB                                              1,976 to 1,984   2,400
Bound at E = 2 alone                0 / 0            47 / 117         368         116        4 / 2
D kept where the step would         0 / 0            0 / 0            885         114        6 / 6
saturate an entry, bound 2
D kept at every weak update,        0 / 0            0 / 0            1,044       not run    not run
bound 2
D kept where den lies in 0.5 l      1 to 4 / 7       1 / 14           not by      123        1 / 0
to 1.5 l, bound 0                                                     2,400
Gain test at 1/8, bound 1           0 to 1 / 1 to 2  2 / 4            1,913       123        1 / 0
Gain test at 1/4, bound 1 (chosen)  0 / 2 to 8       0 / 0 to 1       1,913       122        2 / 0
Gain test at 1/4, bound 2           not run          not run          not run     119        4 / 0
==================================  ===============  ===============  ==========  =========  =======

A limit on the step of ``D`` alone leaves ``D`` inconsistent with the ``Q``
that took the whole sample, and ``D`` drifts for thousands of turns. A
weighted step keeps them consistent, but a strongly reduced weight on a step
with ``alpha < 0`` becomes a negative weight and unlearns the sample. The
rules that keep ``D`` and write ``Q`` cure both closed-loop cases. Those that
judge by saturation or by ``den`` alone also keep steps that are well
supported by the sample, and lose table runs whose start grows the loop.
The gain test judges the step itself, by how far ``b`` lies along ``phi``,
and keeps every release 1.1 run.

3 Fix
=====

An update of a weak word writes ``Q`` and keeps ``D`` where
``4|b'phi| < (|b_h| + |b_v|) max(|phi_h|, |phi_v|)`` (specification, section
6.5, step 7), and the weak word's bound moves from ``E = 0`` to ``E = 1``
(section 6.6). In the RTL the test costs a 17 x 13 multiplier, a 30-bit sum
and compare in stage 7, and one bit carried to stage 21, where it selects
the old ``D`` in place of the new one. Registered at every step, the test
took the top's placed cells to 65.3% of the free area of the die, over the
plan's 62 +- 3%. With the compare in one stage and the old ``D`` taken from
the existing pipe, 173 flip-flops fewer, it is 64.9%. The results over all
slots (``model/slot_sweep.py``, 4,000 turns, a bunch counted once it has
left the ADC range) are given below, for the release 1.3 model and this
release.

=========================================  =====================  =====================
Figure                                     Release 1.3            Release 1.4
=========================================  =====================  =====================
Pure coupling, 9 draws, beyond ADC range   5 bunches (4 draws)    0
Pure coupling, last slot within 5%         never in 3 draws       2,547 to 3,033 turns
diag(1, -1), 4 draws, beyond ADC range     53 to 77 bunches       0
diag(1, -1), last slot within 5%           never                  1,920 to 2,595 turns
Open loop, last slot within 5%             1,471 turns            1,913 turns
Table, seed 1, within 16,000 turns         31 of 36               30 of 36
Table, seeds 1 to 4, converged             121 of 144             122 of 144
=========================================  =====================  =====================

The seed-1 case ``diag(1, -1)``, ``I``, ``-0.5/-0.25`` converged in release
1.3 (1,924 turns) and does not now (error 1.669 after 24,000 turns). Its
start inverts the vertical plane, its first three samples fail the gain
test, and the bunch pins the ADC before ``D`` moves. It is kept in
``model/test_convergence.py`` as a strict expected failure. The seed-1 case
``coupled``, saturated, ``-0.5/-0.5`` came within 5% in release 1.3 only at
turn 22,220, beyond the 16,000 turns that the table allows, and no longer
converges (2.678). Every run over seeds 1 to 4 that converges in release
1.1 converges now, among them the two that release 1.3 lost. Identification
from the initial word in open loop is slower, because the kept ``D`` stands
for the start value in the samples that ``Q`` took. The review cases of
section 6.10 (beam loss, dead plane, empty slot, pinned kicks) keep their
figures, and review case E1 is unchanged: a single noise sample over the
floor in one plane passes the gain test and still moves ``D`` by about 1024.

4 Tests
=======

``model/test_initial_word.py`` runs both closed-loop cases over every slot
for 4,000 turns and fails on the release 1.3 model, with bunches beyond the
ADC range (index 716 for the pure coupling, 32, 47, 59 and more for
``diag(1, -1)``). The testbench run ``prior_closed_loop`` drives the
``diag(1, -1)`` case through the RTL for 60 turns. It fails on the release
1.3 RTL (160 plant samples beyond the ADC range, 72 entries of ``D`` in 37
slots at saturation) and passes on this release (none of either, mean
largest error 0.445 against a bound of 0.75). The model's committed cases
were regenerated, and ``workload``, ``saturation`` and ``closed_loop`` pass
against the RTL.

5 Further trials after release 1.4
==================================

Two points stayed open after release 1.4: the seed-1 table case
``diag(1, -1)``, ``I``, ``-0.5/-0.25``, which converged in release 1.3, and
review case W2 (``B = [0 1.5; -0.6 0]``, ``T(0) = -0.5 I``). Both were run
again on the model with the same scripts as section 2: the table over seeds
1 to 4, the closed-loop cases over every slot (draws 0 and 5 of the pure
coupling, draw 0 of the others) and the open loop.

The table case starts from a ``D`` that makes the vertical loop grow, and
the bunch pins the vertical ADC from turn 28 on. In release 1.3 the first
update from the initial word took row 2 of ``D`` to ``(2047, 2047)``, and
the loop was damped before the bunch reached the range. That is the step
that section 1 names as the cause. With the rules of release 1.3 and only
the update from the initial word holding ``D``, the case ends at an error
of 1.572 and does not converge. Its first sample has a gain ratio
``|b'phi| / ((|b_h| + |b_v|) max|phi|)`` of 0.121. A test at 0.12 writes
that sample, and the case converges as in release 1.3 (1,924 turns), but the
closed-loop cases lose bunches again: 1 beyond the range in each draw of the
pure coupling and 3 in ``diag(1, -1)``. A test at 1/4 on the initial word
and 1/8 or none on later weak words also leaves the case unconverged
(error 1.572). No threshold of the gain test was found that keeps the case
and the closed-loop cases together.

For W2 the test was made stricter, in all weak updates or by the sign of
alpha:

==================================  ==============  ===========  =====================
Rule (bound 1 throughout)           W2, beyond      Table,       Runs of release 1.1
                                    range           144 runs     lost
==================================  ==============  ===========  =====================
Gain test at 1/4 (release 1.4)      37              122          0
Gain test at 0.30                   49              122          0
Gain test at 0.35                   10              122          1
Gain test at 3/8                    4               122          1
Gain test at 1/2                    0               123          2
D kept at every negative alpha      255             97           26
1/2 at negative alpha, else 1/4     131             122          1
0.35 at negative alpha, else 1/4    118             122          0
1/2 at positive alpha, else 1/4     75              123          1
==================================  ==============  ===========  =====================

The runs lost at 0.35 and above are ``coupled, det < 0``, saturated,
``-0.5/-0.5`` with seed 3 (21,380 turns in release 1.4) and, at 1/2,
``-I``, saturated, ``-0.5/-0.5`` with seed 2 (21,996 turns). The pure
coupling, ``diag(1, -1)`` and open-loop figures of the test at 1/2 equal
those of release 1.4. Since the repair must keep every run that converges
in release 1.1, the test stays at 1/4 and W2 stays open.
