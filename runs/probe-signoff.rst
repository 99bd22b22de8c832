.. ---------------------------------------------------------------------------
.. probe-signoff.rst
.. Whole sign-off of both levels with the probe engine
.. ---------------------------------------------------------------------------

===============================
Sign-off with the probe engine
===============================

1 Run
=====

``make signoff SIGNOFF_FLAGS=--record`` ran on commit 4b45252 in the project
checkout, so ``lock`` compared the limits with the locked copies and passed
at both levels. It rebuilt nothing (every layout stage was current), signed
off the lane and then the top, and ran the own scripts. Both runs wrote
their figures to ``runs/signoff.csv``. The lane's run took 43 minutes and
the top's 54, with other work on the machine.

::

    SIGNOFF PASS tfb_lane: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS tfb_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    PASS  size         2 of 2 items passed, 20 s
    PASS  goals        3 of 3 items passed, 0 s
            die_area_um2 6.9505e+06 (at most 6.9505e+06)
            throughput_msps 508.65 (at least 508.6)
            bench_latency_cycles 12 (at most 12)

2 Figures
=========

The main figures are compared below with the runs at the RTL freeze
(lane on commit 1b17575, top on 168691c).

==========================  ================  ================  ================  ================
Figure                      Lane, freeze      Lane, now         Top, freeze       Top, now
==========================  ================  ================  ================  ================
Setup slack                 +0.359 ns         +0.503 ns         +0.297 ns         +0.283 ns
Hold slack                  +0.089 ns         +0.081 ns         +0.062 ns         +0.072 ns
Synthesized cells           --                18,137            46,218            46,253
Power, workload             44.8 mW           47.8 mW           275.6 mW          294.5 mW
IR drop, worst rail         0.13%             0.11%             0.20%             0.23%
Lines covered               --                100%              98.5%             99.7%
Branches covered            --                98.4%             96.2%             99.2%
Mutants caught, all         --                27 of 30          --                28 of 30
Mutants caught, control     --                18 of 20          --                19 of 20
==========================  ================  ================  ================  ================

The workload run that sets the power is now 20,607 cycles against 14,839,
with the probe on. The lane's figure rose by 7% with it; the reason was not
analysed further.

3 Flat timing
=============

Flat timing of both levels together on the runs' extraction
(``make flat-timing-signoff``) passed in both modes at both corners.

================================  ==============  ==============
Figure                            Slow corner     Fast corner
================================  ==============  ==============
Setup, func                       +0.170 ns       +3.062 ns
Hold, func                        +0.176 ns       +0.058 ns
Hold, scan_shift                  +0.176 ns       +0.024 ns
Insertion delay, latest register  2.764 ns        1.222 ns
Skew across lanes and top         0.331 ns        0.153 ns
Lane clock pin spread             0.004 ns        0.005 ns
Worst gate enable                 setup +4.712,   setup +6.499,
                                  hold +1.891 ns  hold +0.668 ns
================================  ==============  ==============

4 Survivors and what was not run
================================

The top's survivors are the RLS gate enable stuck at 1, which only adds
clock activity; a comparator bit in the lane input that the comparison
never reads; and the ``obs_valid`` flush of lane 0, which no port shows
because the switch needs all four lanes valid. A check bound into each
lane catches the last in ``make bench``, but the sign-off bench takes no
bound module. The lane's run leaves two registers that lose their reset
and two flush and initialisation terms alive, which no lane port shows in
its bench's runs.

The kit's extra DRC rules did not complete on this GDS in time (record of
the extra DRC runs). ``signoff run --release`` was not run: it cannot write
the record in the same run, and needs its own pair of whole runs after it.
