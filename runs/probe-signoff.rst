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

Each survivor of the two runs, with the reason why no run of the sign-off
bench catches it, is listed below. The sign-off bench may not reach
inside the design, so a mutant counts as caught only where a port of the
top shows it (the lane's runs drive ``u_lane0`` through the top). Each
reason is an argument from the RTL and the specification, not a proof: the
sign-off's own equivalence proof did not decide these at this size.

======  ===================================  =========================================================
Level   Mutant                               Why no port of the top shows it
======  ===================================  =========================================================
lane    12: ``u_input.marker_err`` loses     Its next value is ``aligned & ...`` and ``aligned`` is
        its reset                            reset, so it is 0 from the first clock edge in reset. The
                                             clock runs during reset (specification, section 8), and
                                             the top's marker status leaves reset two edges before
                                             the lane does.
lane    21: ``u_decouple.write_blocked``     It then keeps its value over a reset until history is
        loses its reset                      valid. The only ``mtx_`` writes after a reset are RLS
                                             write-backs, which follow an observation with
                                             ``obs_valid`` in all lanes by the engine's pipeline, and
                                             ``sts_hist_valid`` clears the block one edge after
                                             ``obs_valid``.
lane    30: ``live_edge4`` loses its reset   Its input ``live_edge3`` is reset, so it is 0 from the
                                             first clock edge in reset, as for mutant 12.
lane    93: ``~flush`` stuck at 1 in         ``live_edge5`` enables the slot matrix read. The mutant
        ``live_edge5``                       makes one extra read, for the sample behind a
                                             realignment, which only reloads the matrix register.
                                             The kick of that sample is held at 0, because the
                                             switch needs history valid in all lanes and a
                                             realignment clears it at once; its observation is not
                                             valid; and the matrix write that the read could block
                                             is already blocked until history is valid again.
lane    102: ``sts_init_done`` stuck at 1    The datapath gate then stays shut through the
        in ``run``                           initialisation while ``cfg_run`` is 0. The matrix
                                             initialisation runs on the free clock, the applied kick
                                             is 0 with feedback off, and when ``cfg_run`` rises the
                                             valid count starts from 0, so nothing computed by the
                                             unclocked registers reaches a port.
top     17: ``rls_clock_on`` stuck at 1 at   The engine's registers hold their state by their own
        the RLS gate                         enables; the gate only saves power (the idle power
                                             check sees it, the bench cannot).
top     29: bit 24 of ``product + 8192``     Bit 24 only changes values that are already negative,
        stuck at 0 in lane 0's saturation    which stay negative and below 2047; the same
        compare                              comparison's bit 18 in the lane's draw was proved
                                             equivalent.
top     91: ``u_lane0.flush`` stuck at 0 in  Lane 0's ``obs_valid`` and ``sts_hist_valid`` then
        ``valid_edge7``                      rise for one cycle each, just after a realignment.
                                             All four lanes take the same turn marker and realign
                                             at the same edge, and lanes 1 to 3 flush
                                             their valid bits, so no cycle has all four
                                             ``obs_valid``, no update starts and no kick passes the
                                             switch. A write-back of a lane 0 slot that reaches its
                                             commit stage in the one cycle of the pulse would be
                                             written instead of skipped, moving one count from
                                             ``SKIP_VALID`` to ``UPDATES``. The runs that realign
                                             while the engine adapts (``skip_counters`` and the
                                             update-count episodes of the vector runs) accept that:
                                             the episodes compare two cuts at the same slot, whose
                                             shifts cancel, and ``SKIP_VALID`` is checked within a
                                             range, and neither compares kicks, since probes and
                                             adapted matrices leave no golden kick.
                                             Whether a lane 0 write-back meets the pulse at
                                             their cut slot was not established. A run that counts
                                             both exactly against the schedule at a realignment
                                             would show it; none is written, a gap of the bench.
                                             ``tb/lane_flush_check.sv``, bound into each lane in
                                             ``make bench``, checks the valid bits after a
                                             realignment.
======  ===================================  =========================================================

Mutants 91 and 93 were also simulated in ``make bench``'s ``turn_marker``
run, each drawn by hand into ``rtl/tfb_lane.sv`` of a copy of the tree (in
all four lanes, since the lane is one module), on the release commit's
sources. With mutant 91 the run fails on the bound check
(``obs_valid 1 and sts_hist_valid 0, 2 edges after a realignment`` in
``u_lane1``, the first lane to report). Each lane has its own check that
sees only its own valid bits, so lane 0's check sees the same in the
sign-off's mutant of lane 0 alone; that single-lane mutant itself was not
simulated. With mutant 93 it passes, as the reason above expects, since
the check watches history writes and valid bits, not the matrix read.

After the release, the bench gained the run ``realign_counts``, which
starts adaptation on a stream with no motion, realigns the lanes at slot
208 so that the commit of lane 0's update of slot 174 tests history valid
on the sample at edge 7 of the realignment, and compares ``UPDATES`` and
every skip counter exactly with a replay of the schedule (278 updates, 248
guard, 762 valid and 248 flag skips). With mutant 91 drawn by hand into
lane 0 alone, in a copy of the tree, it fails on ``UPDATES`` 279 against
278 and ``SKIP_VALID`` 761 against 762. The sign-off's own mutant check
(``--only lock,design,bench,mutants``) then reported 91 as caught, by
``test=turn_marker,realign_counts``, with 48 caught, mutant 22 found
equivalent, and 17 and 29 surviving. The run's session bounds are taken
from the probes at the DAC pins, and it covers lane 0 only.

The record of the extra DRC runs gives the kit's extra rules on this GDS,
and the release record gives the ``--release`` runs that followed.
