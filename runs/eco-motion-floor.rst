.. ---------------------------------------------------------------------------
.. eco-motion-floor.rst
.. Motion floor for the empty slot, release 1.1
.. ---------------------------------------------------------------------------

==============================
Motion floor, release 1.1
==============================

1 Cause
=======

Review case V3 left one slot kind open in release 1.0. A slot with no bunch
since the initialisation sees ``phi = 0``, yet every flagged update still
moves ``D`` by the probe, because the error is ``A z`` and the gain row comes
from the weak initial prior. The exponent bound only acts once ``E`` has
climbed to it, and by then ``D`` is at full scale. The model's review cases
(``model/review_cases.py``) on the release 1.0 model gave::

    V3 empty slot in turns (0, 8000): D before ((1024, 0), (0, 1024)), drift 2048,
      largest entry 2048, updates {'written': 713, 'bound': 287},
      turns to 5% after return 244, final 0.008

An empty bucket that reads ADC noise of 2 LSB rms instead of exact zeros is
worse: 946 updates are written and ``D`` moves by 2,795 LSB.

2 Fixes tried
=============

Two families were measured on the model with seed 1, by a temporary patch
that applied each variant to the review cases and the convergence table and
was not kept. The motion floor skips an update whose ``|phi|`` is below
``F`` in both planes. The other family starts the covariance word at an
exponent ``E0`` near its bound in place of 3. The figures are listed below.
Drift is the largest change of a ``D`` entry in the window of the case.

==========================  =========  =========  =========  =========  =========
Fix                         Converged  Empty      Empty,     Loss       Dead
                            of 36      slot       noise      drift      plane
                                       drift      drift                 drift
==========================  =========  =========  =========  =========  =========
None (release 1.0)          27         2048       2795       88         81
Floor 8                     28         0          2048       0          81
Floor 16                    28         0          0          0          78
Floor 16 while E < Ebound   28         0          0          88         81
E0 = 10                     11         1023       1023       174        173
E0 = 12                     9          1023       1023       397        387
==========================  =========  =========  =========  =========  =========

A floor of 8 lets 12 noisy updates of the empty window past it, and the six
that are written take ``D`` to saturation under the weak prior. With
``E0 = 10`` and 12 only 11 and 9 cases converge, none of them with the
responses ``diag(1, -1)`` or ``-I``, in line with the priors of ``E`` = 5 to 9
tried for the probe engine. ``D`` still drifts by 1,023 LSB in an empty
slot, and with ``E0 = 12`` a beam loss no longer converges after the return.

3 Choice
========

The floor of 16 is applied to every update, whatever ``E``. It holds both
empty kinds at ``D = I``, converges in one more table case than release 1.0,
and also holds ``D`` during a beam loss, which the form limited to the weak
prior leaves at the release 1.0 drift of 88 LSB. ``MOTION_FLOOR`` at 0x038
resets to 16 and ``SKIP_MOTION`` at 0x034 counts the skips. The floor is
tested after the flag, so ``PROBE.A = 0`` still counts in ``SKIP_FLAG``.
``MOTION_FLOOR`` = 0 gives release 1.0 exactly, which the model tests check
on the saturation case and on the empty slot.

4 Convergence
=============

The convergence table (``model/convergence.py``, seed 1) was run on the
release 1.0 model and on the patched model. It is listed below.

=================  =========  ==========  ===========  ======  ===========  ======
Response B         Start D    Taps        1.0 turns    1.0     1.1 turns    1.1
                                           to 5%        final   to 5%        final
=================  =========  ==========  ===========  ======  ===========  ======
coupled            0          -0.5/-0.5           196   0.005          196   0.009
coupled            0          -0.3/-0.3           348   0.012          348   0.012
coupled            0          -0.5/-0.25           60   0.011           60   0.011
coupled            I          -0.5/-0.5           540   0.008          540   0.007
coupled            I          -0.3/-0.3           108   0.013          108   0.013
coupled            I          -0.5/-0.25           92   0.008           92   0.008
coupled            saturated  -0.5/-0.5            --   1.762           --   2.217
coupled            saturated  -0.3/-0.3           396   0.017          396   0.008
coupled            saturated  -0.5/-0.25          452   0.013          452   0.013
coupled, det < 0   0          -0.5/-0.5           300   0.009          300   0.009
coupled, det < 0   0          -0.3/-0.3            92   0.009           92   0.009
coupled, det < 0   0          -0.5/-0.25           52   0.013           52   0.013
coupled, det < 0   I          -0.5/-0.5          4364   0.007         4364   0.007
coupled, det < 0   I          -0.3/-0.3            68   0.013           68   0.013
coupled, det < 0   I          -0.5/-0.25         1100   0.011         1100   0.011
coupled, det < 0   saturated  -0.5/-0.5          1444   0.014         1444   0.014
coupled, det < 0   saturated  -0.3/-0.3           532   0.012          532   0.012
coupled, det < 0   saturated  -0.5/-0.25          452   0.012          452   0.012
diag(1, -1)        0          -0.5/-0.5          7300   0.014         7300   0.014
diag(1, -1)        0          -0.3/-0.3          3052   0.011         3052   0.011
diag(1, -1)        0          -0.5/-0.25         7084   0.010         7140   0.013
diag(1, -1)        I          -0.5/-0.5            --   2.013           --   1.781
diag(1, -1)        I          -0.3/-0.3            --   2.238           --   1.879
diag(1, -1)        I          -0.5/-0.25           --   1.533           --   1.803
diag(1, -1)        saturated  -0.5/-0.5            --   1.370           --   2.414
diag(1, -1)        saturated  -0.3/-0.3            --   0.573        16260   0.021
diag(1, -1)        saturated  -0.5/-0.25           --   0.253           --   0.878
-I                 0          -0.5/-0.5           628   0.007          628   0.007
-I                 0          -0.3/-0.3            84   0.003           84   0.003
-I                 0          -0.5/-0.25           44   0.009           44   0.009
-I                 I          -0.5/-0.5            --   2.769           --   2.212
-I                 I          -0.3/-0.3           220   0.007          220   0.007
-I                 I          -0.5/-0.25          148   0.014          148   0.014
-I                 saturated  -0.5/-0.5            --   2.149           --   1.653
-I                 saturated  -0.3/-0.3           700   0.008          700   0.008
-I                 saturated  -0.5/-0.25         1604   0.016         1604   0.016
=================  =========  ==========  ===========  ======  ===========  ======

Seed 1 converges in 27 cases before and 28 after. ``diag(1, -1)``,
saturated, ``-0.3/-0.3`` now converges, but only from turn 16,260, so the
model test, which wants it within 16,000 turns, keeps it as an expected
failure. ``diag(1, -1)``, saturated, ``-0.5/-0.25`` recovered in release 1.0
(A/rms 1.94, final 0.253) and no longer does (A/rms 0.03, final 0.878). Its
motion pins the ADC in both planes, so 1,661 of its 3,000 updates fall below
the floor. Over seeds 1 to 4 (``--seeds 1 2 3 4``) 109 of 144 runs converge
before and 108 after. Every case whose start damps the loop converges with
seed 1 in both.

5 Review cases
==============

The V3 cases, from ``model/review_cases.py`` on each model, are listed
below. Turns are counted from the end of the window.

=====================  ======================  =====  =====  ======================  =====  =====
Case                   1.0 updates             1.0    1.0    1.1 updates             1.1    1.1
                                               drift  turns                          drift  turns
                                                      to 5%                                 to 5%
=====================  ======================  =====  =====  ======================  =====  =====
Beam loss              46 written, 454 bound   88     4116   500 motion              0      4
Dead plane             43 written, 457 bound   81     3476   42 written, 20 motion,  78     2828
                                                             438 bound
Empty slot             713 written, 287 bound  2048   244    1000 motion             0      452
Empty slot, ADC noise  946 written, 54 bound   2795   4372   1000 motion             0      220
=====================  ======================  =====  =====  ======================  =====  =====

The patched model gave::

    V3 empty slot in turns (0, 8000): D before ((1024, 0), (0, 1024)), drift 0,
      largest entry 1024, updates {'motion': 1000}, turns to 5% after return 452,
      final 0.009
    V3 empty slot, ADC noise in turns (0, 8000): D before ((1024, 0), (0, 1024)),
      drift 0, largest entry 1024, updates {'motion': 1000},
      turns to 5% after return 220, final 0.007

R1 and V2 are unchanged in outcome. R1 ends at 2.212 and 0.795 (2.769 and
0.535 before) and stays an expected failure, and V2 converges after 524
turns with 0.67% of kicks limited.

6 Model tests
=============

``python3 -m pytest -q model`` gave 110 passed and 12 expected failures on
release 1.0. On release 1.1 it gave 130 passed, 11 expected failures and one
failure, ``test_committed_cases_current``, because the committed testbench
cases are those of release 1.0 until they are regenerated from the patched
model. In a copy of the tree with the cases regenerated by
``model/gen_cases.py`` it gave 131 passed and 11 expected failures.

The empty slot left the expected failures and joined the passing V3 tests.
The stream tests of the update arithmetic run with the floor at 0, because
their stream moves by only a few LSB per turn, and
``test_covariance_normalised`` does the same to reach the exponent bound
during its loss. The write to 0x034 in ``test_register_writes`` is now an
ignored counter write, and the error case moved to 0x03C.

7 Review and the floor held to A/2
==================================

A review of the fix against the requirements and the changed sections
(design review, cases E1 to E5) found two faults of high severity. With the
reset ``FLOOR`` of 16, probes of ``A`` = 4 to 20 no longer converged, where
the floor off did (E2), because their response lies near or below the
floor. The floor in use is now the smaller of ``FLOOR`` and ``A >> 1``. At
``A = 32`` it is 16 as before, so every figure above stands. With the reset
value the sweep below, coupled response from ``D = 0`` with taps
``-0.3/-0.3`` and the three other cases run with it, converges wherever the
floor off converges (turns to 5%, final error).

==  ===============  ===============  ===============
A   Floor off        Floor A/2        Floor 16, no hold
==  ===============  ===============  ===============
8   972, 0.017       1172, 0.027      --, 0.406
12  484, 0.015       500, 0.015       --, 0.220
16  444, 0.013       452, 0.009       --, 0.115
20  444, 0.007       444, 0.012       --, 0.054
24  396, 0.012       444, 0.009       452, 0.013
==  ===============  ===============  ===============

The other finding of high severity (E1) stands: the floor lowers the rate at
which ADC noise reaches an update of an empty slot, but the first sample
that passes meets the weak initial prior and moves ``D`` by about 1,024 LSB.
The review gave the chance per update as 9.9e-8 at 2 LSB rms of noise in
``x``, 2.5e-5 at 2.5 LSB rms and 5.4e-4 at 3 LSB rms, a mean of 314 s, 1.25 s
and 58 ms per empty slot. A bounded step of ``D`` or a stronger start of
``Q`` would remove it, but both change the update arithmetic beyond this
ECO, and the stronger starts tried in section 2 broke convergence. The
model keeps the case as a strict expected failure
(``test_single_noise_pass_bounded``), and the specification, section 6.6,
gives the limit.

8 Not checked
=============

The RTL was not simulated in this run, and neither synthesis, timing nor
equivalence was run. The testbench still describes release 1.0 at these
offsets: its bus check expects ``pslverr`` at 0x034, and its counter check
sums five skip counters. Regenerated, the saturation and closed-loop cases
count 172 and 155 motion skips, which the cases' README does not list.

The floor has a narrow working range at ``A = 32``. With the review's beam
model an empty slot stays at ``D = I`` for ADC noise up to 3 LSB rms per
plane. At 3.5 LSB rms four updates pass the floor, and the two that are
written saturate ``D``. At
4 LSB rms ``D`` saturates and does not converge within 16,000 turns after
the bunch arrives. A floor of 32 holds the noise but stops convergence after
the arrival (final 0.136), and ``A = 16`` with the floor at 16 leaves the
coupled response at 0.101 after 24,000 turns. The weak prior itself is
unchanged, so an update that passes the floor in an empty slot still moves
``D`` as far as in release 1.0, and two such updates moved it by 1,236 LSB
at 3.5 LSB rms.
