.. ---------------------------------------------------------------------------
.. e1-sizing-trial.rst
.. Sizing trial of a fix for review case E1
.. ---------------------------------------------------------------------------

================================
Review case E1, sizing trial
================================

This trial is not released. It sizes a fix of case E1 so that spare cells
placed near the RLS engine in a later metal-only ECO can carry it. The fix
is kept as ``runs/e1-sizing-trial.patch``, relative to the release 1.1
patched copy (``make eco-src``), and covers the model, its tests and the
RTL. No make target applies it.

1 Cause
=======

Release 1.1 skips an update whose ``|phi|`` is below the floor ``F`` in both
planes (specification, section 6.6). In a slot that has never had a bunch,
the first ADC noise sample that passes ``F`` meets the weak initial prior
(``E = 3``) and is written as a full update. With ``phi = (16, 0)``,
``D = I``, ``A = 32`` and ``k = 10`` the release 1.1 model gives::

    status written, D ((1536, -513), (-1025, 2047)), drift 1025, E 3

The floor lowers the rate of such passes but not their effect (design
review, case E1).

2 Fixes tried
=============

A bound on the step of ``D`` alone does not work, because a growing start
needs its first update in full. In the case coupled, saturated, ``-0.3/-0.3``
the first update sees ``phi = (26, 20)`` and moves ``D`` by 991. Held to 256,
the loop runs away before the next update eight turns later. Every form that
kept the convergence table therefore acts only in a band just above the
floor, where motion in both planes is below ``F + (F >> 2)`` (20 at
``F = 16``). At 3 LSB rms of ADC noise, 98% of the samples that pass the
floor fall inside the band.

Each form was applied to a copy of the release 1.1 model and run on the
convergence table (``model/convergence.py``) and on the empty slot of the
review cases at 3.5 and 4 LSB rms of ADC noise. The figures are listed below.
Drift is the largest change of a ``D`` entry in the empty window. The single
pass is the case above.

===================================  =========  =========  ======  =======  =======
Form                                 Converged  Runs of    Single  3.5 LSB  4 LSB
                                     of 36      144        pass    drift    drift
===================================  =========  =========  ======  =======  =======
None (release 1.1)                   28         108        1025    1236     3072
9-bit step, every update             16         --         256     510      1538
9-bit step, motion below A           24         --         256     510      1538
Q only on the initial word, below A  24         --         0       1023     3072
Skip while E < Ebound, below 24      27         --         0       0        0
Skip in the band, step over 9 bits   27         107        0       0        0
9-bit step in the band (C1)          28         108        256     510      1538
D held in the band (C2)              28         108        0       0        0
===================================  =========  =========  ======  =======  =======

Runs of 144 count the cases that converge over seeds 1 to 4. The skip while
``E`` is below ``Ebound`` also delays the return after an empty slot (8,228
turns to 5% against 452) and lets a dead plane drift by 861. With the hold,
band tops of 17, 18 and 20 keep the 28 cases, 22 loses two and 24 three.

3 Fix
=====

Candidate C2 is taken. Where ``|phi_h|`` and ``|phi_v|`` are both below the
band top ``F + (F >> 2)`` and any of the four steps of step 7 leaves the
9-bit range (-256 to 255), the update writes ``Q`` as usual and leaves ``D``
unchanged. It counts in ``UPDATES``. With ``MOTION_FLOOR = 0`` the band is
empty, so release 1.0 is still given exactly.

The engine tests the band beside the floor test, from the same registered
``F``, and carries the result to stage 21. Stage 22 tests the four steps
before their 14-bit limit, and the hold runs on to the commit, where it
drops the matrix write of that update. The write-back of ``Q`` and the
counters are unchanged. The added registers are listed below.

====================  ======  ========  ==========================================
Register              Bits    Stages    Content
====================  ======  ========  ==========================================
``motion_band_pipe``  1 x 21  1 to 21   both planes below the band top
``matrix_hold_pipe``  1 x 9   22 to 30  the update keeps ``D``, ``mtx_we`` dropped
====================  ======  ========  ==========================================

A single noise pass in the band now leaves ``D`` as it was. A pass at or
above the band top still meets the weak prior in full. The rates below use
the review's noise model and one update of a slot every 31.2 us.

==================  =====================  =====================
ADC noise, LSB rms  Passing F = 16         At or above 20
==================  =====================  =====================
2.0                 9.9e-8, mean 314 s     1.4e-11, mean 26 days
2.5                 2.5e-5, mean 1.25 s    7.7e-8, mean 405 s
3.0                 5.4e-4, mean 58 ms     9.1e-6, mean 3.4 s
==================  =====================  =====================

Over 80,000 empty turns at 3 LSB rms, seeds 1 to 4, release 1.1 moved
``D`` by 1,598 to 3,072 in three seeds. With the fix only seed 1 moved it,
by 2,047, through a pass at ``phi = (-20, 7)``, on the band top. At 3.5 LSB
rms three seeds stay at ``D = I`` where all four drifted before, and three
of four converge after the return in both.

4 Model results
===============

The convergence table, seed 1, is listed below. Every row is unchanged but
``-I``, saturated, ``-0.5/-0.5``, which fails in both.

=================  =========  ==========  ===========  ======  ===========  ======
Response B         Start D    Taps        1.1 turns    1.1     Fix turns    Fix
                                          to 5%        final   to 5%        final
=================  =========  ==========  ===========  ======  ===========  ======
coupled            0          -0.5/-0.5           196   0.009          196   0.009
coupled            0          -0.3/-0.3           348   0.012          348   0.012
coupled            0          -0.5/-0.25           60   0.011           60   0.011
coupled            I          -0.5/-0.5           540   0.007          540   0.007
coupled            I          -0.3/-0.3           108   0.013          108   0.013
coupled            I          -0.5/-0.25           92   0.008           92   0.008
coupled            saturated  -0.5/-0.5            --   2.217           --   2.217
coupled            saturated  -0.3/-0.3           396   0.008          396   0.008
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
diag(1, -1)        0          -0.5/-0.25         7140   0.013         7140   0.013
diag(1, -1)        I          -0.5/-0.5            --   1.781           --   1.781
diag(1, -1)        I          -0.3/-0.3            --   1.879           --   1.879
diag(1, -1)        I          -0.5/-0.25           --   1.803           --   1.803
diag(1, -1)        saturated  -0.5/-0.5            --   2.414           --   2.414
diag(1, -1)        saturated  -0.3/-0.3         16260   0.021        16260   0.021
diag(1, -1)        saturated  -0.5/-0.25           --   0.878           --   0.878
-I                 0          -0.5/-0.5           628   0.007          628   0.007
-I                 0          -0.3/-0.3            84   0.003           84   0.003
-I                 0          -0.5/-0.25           44   0.009           44   0.009
-I                 I          -0.5/-0.5            --   2.212           --   2.212
-I                 I          -0.3/-0.3           220   0.007          220   0.007
-I                 I          -0.5/-0.25          148   0.014          148   0.014
-I                 saturated  -0.5/-0.5            --   1.653           --   2.076
-I                 saturated  -0.3/-0.3           700   0.008          700   0.008
-I                 saturated  -0.5/-0.25         1604   0.016         1604   0.016
=================  =========  ==========  ===========  ======  ===========  ======

Seed 1 converges in 28 cases before and after, and seeds 1 to 4 in 108 of
144 runs before and after. The review cases (``model/review_cases.py``)
give the same figures on both models. The V3 drifts are listed below, with
turns to 5% after the return.

=====================  ============  ============  ============  ============
Case                   1.1 drift     1.1 turns     Fix drift     Fix turns
=====================  ============  ============  ============  ============
Beam loss              0             4             0             4
Dead plane             78            2828          78            2828
Empty slot             0             452           0             452
Empty slot, ADC noise  0             220           0             220
=====================  ============  ============  ============  ============

``test_single_noise_pass_bounded`` passes and is no longer an expected
failure.
``test_matrix_held_in_band`` checks the band's edges, and that a floor of 0
holds nothing. ``python3 -m pytest -q model`` gave 143 passed and 12
expected failures on the release 1.1 copy. With the patch it gave 147
passed, 11 expected failures and one failure, ``test_committed_cases_current``,
until the cases were regenerated by ``model/gen_cases.py``, and then 148
passed and 11 expected failures. The regenerated cases hold 91 updates that
keep ``D``, in ``saturation`` and ``closed_loop``.

5 Synthesis
===========

The top of the patched copy was synthesized with the lanes as boxes, as for
the ECO's equivalence proof, without and with each candidate. The figures
are listed below. Margin is the synthesis estimate of the core clock.

===========================  ============  ============  ============
Figure                       Release 1.1   C1            C2
===========================  ============  ============  ============
Cells                        46,704        46,812        46,730
Registers                    8,085         8,106         8,115
Buffers                      1,379         1,274         1,423
Inverters                    4,461         4,258         4,198
Cell area (um2)              758,830.8     761,925.2     761,619.2
Margin by estimate (ns)      0.04          0.02          0.008
===========================  ============  ============  ============

Synthesis of the top is repeatable, but it maps the RLS datapath afresh, so
the net change by cell kind is mostly remapping (for C2, ``nor2b_1`` +196
and ``inv_1`` -191). The patch that an ECO would place was therefore taken
from ``flow/eco/eco_diff.py`` between the two netlists, with the release 1.1
box netlist standing in for the layout. For C2 it reported::

    registers added:      30
    endpoints changed:    94 (4 kept registers, 0 ports)
    gates added:          144

The patches of both candidates are compared below.

===========================  ============  ============
Figure                       C1            C2
===========================  ============  ============
Gates added                  559           144
Registers added              21            30
Kept registers changed       48            4
Gate area (um2)              5,346.1       1,309.7
Register area (um2)          1,028.8       1,469.7
===========================  ============  ============

The figures were made in a copy of ``build/eco/src`` with the patch applied
and the cases regenerated (``model/gen_cases.py``), by
``make SYNTH_DIR=DIR STAMP_DIR=DIR/stamps SYNTH_LANE_BOX=1 synth-top`` in
that copy and in an unpatched one, and by ``flow/eco/eco_diff.py --old``
on the unpatched netlist ``--new`` on the patched one, with the unpatched
netlist also given as ``--layout``.

Register area is for ``sg13g2_dfrbpq_1``. The generator places scan twins
(``sg13g2_sdfrbpq_1``), which give 1,905.1 um2 for C2. Every cell of both
patches sits in ``u_rls`` (``top_rls``). C2's registers are
``u_rls.motion_band_pipe[1..21]`` and ``u_rls.matrix_hold_pipe[22..30]``, its
changed registers ``u_rls.mtx_we[0..3]``, and its gates read
``u_rls.floor_used``, ``u_rls.phi_h_in``, ``u_rls.phi_v_in``, the four
``u_rls.aligned_*21`` and nets of the stage 22 step. C1 rebuilds the whole
stage 22 sum of each entry, which is why it needs four times the gates.

6 Spares
========

C2 fits in spares near the RLS engine. Its patch needs no multiplier and
144 gates. The mix below covers the patch's kinds with about a quarter
spare, 190 gates and 36 flip-flops. They should be placed near the
engine's observation register, its stage 21 and 22 registers and
``mtx_we``, which the patch reads and drives.

==================  =====  ======
Cell                Patch  Spares
==================  =====  ======
sg13g2_sdfrbpq_1    30     36
sg13g2_inv_1        31     40
sg13g2_o21ai_1      16     20
sg13g2_a21oi_1      14     18
sg13g2_nor2_1       10     13
sg13g2_nand2_1      9      12
sg13g2_a22oi_1      8      10
sg13g2_nor4_1       7      9
sg13g2_xnor2_1      6      8
sg13g2_nor2b_1      6      8
sg13g2_nand4_1      6      8
sg13g2_nand3_1      6      8
sg13g2_nand2b_1     5      7
sg13g2_a221oi_1     5      7
sg13g2_a21o_1       4      5
sg13g2_xor2_1       3      4
sg13g2_or3_1        2      3
sg13g2_or2_1        2      3
sg13g2_and4_1       2      3
sg13g2_nor3_1       1      2
sg13g2_and3_1       1      2
==================  =====  ======

The patch has one ``sg13g2_and3_2``, counted as ``sg13g2_and3_1``. The 30
flip-flops are the larger demand. Release 1.2 places exactly this mix in
three sets beside the engine, at the motion floor test (78 gates and 12
flops), the stage 21 matrix steps (83 and 18) and the matrix write strobes
(29 and 6), as the specification's section on spare cells gives. Carrying the hold in the cause pipeline's
unused code in place of its own nine registers would save nine, at some
gates in the commit's tests, and was not tried. C1 does not fit, at 559
gates.

7 Not checked
=============

The testbench ran in the simulator, not in Verilator as the sign-off runs
it. A Verilator build of the C1 copy was stopped after 50 minutes of
compilation.
All 20 runs passed on the release 1.1 copy, C1 and C2, each with its own
regenerated cases. C2's RTL against the release 1.1 cases fails
``closed_loop`` (1,776 of 20,440 lines differ), so the cases see the hold.
``reset_min`` started from X, since its random start is Verilator's own.
The unit bench ``tests/unit/rls_tb.sv`` was not run, because it has left
the engine's ``motion_floor`` input open since release 1.1.

Equivalence, layout and timing after layout were not run. The patch was
taken against the synthesized netlist, not the routed one, whose sizing,
buffers and scan chains can change what it reuses. The specification
(sections 6.5 and 6.6) and the design review's E1 row are not updated. The
band top sits near its edge, since 22 already loses two table cases, and a
noise pass at or above the band top still moves ``D`` in full.
