===============================
Cedaredge-TFB RLS schedule
===============================

1 Design
========

The RLS engine (``top_rls``) takes one observation per cycle in its own
register at edge 9, that of the lane which the phase of the slot selects,
and runs a fully pipelined update of 34 stages. It accepts a new update in
every cycle, so the two updates that meet at a turn wrap need no stall. Each
lane has one covariance bank, a single-port 512x64 macro that serves three
kinds of access: the read of an update, the probe write and the write-back
of an update. The schedule below places these accesses so that no bank ever
sees two in one cycle. Edges are numbered as in the specification, section
3.3, and stage ``s`` is the register loaded at edge ``9 + s``.

2 Pipeline
==========

The stages are listed in the following table. Every path through a stage
passes at most one multiplier, one wide shift or a short chain of sums,
followed at most by a limit. The 28x18 products ``a h`` are split at gain
bit 9 into two partial products, which are summed in the next stage.

=====  =====  ==============================================================
Edge   Stage  Register content
=====  =====  ==============================================================
9      0      phi and D of the lane that the phase selects, slot, valid
               bits, turn count and the registered ``adapt_en``. Phase and
               start decisions are taken from this register
10     1      The lane's phi and D, with ``A``, ``k`` and the dither ``R``
               of this cycle. Bank input registers of the read
11     2      Carried. The bank is read at this edge
12     3      Read data in the bank's capture register
13     4      Covariance word of the lane
14     5      ``b = z'Q`` as signed sums of mantissas, FLAG test
15     6      ``b_h phi_h``, ``b_v phi_v``, ``|b_h| + |b_v|`` and
               ``max(|phi_h|, |phi_v|)``
16     7      ``den``, with the forgetting term decoded from the carried E
               and k. Gain test of step 7, and its half for the deferral
17     8      ``|den|`` and its sign, alpha test, deferral candidate
18     9      Leading one of ``|den|``
19     10     ``dm``, ``|den|`` normalised to [2^15, 2^16)
20-27  11-18  Restoring division of 2^31 by ``dm``, two quotient bits per
               stage. D phi products at 17, ``round10(D phi)``, ``sgn b``
               and the products of ``a = Q phi`` at 18
28     19     ``h = round14(sgn b rm)``, ``e``, ``a``
29     20     ``e h`` products, ``a h`` partial products
30     21     ``e h`` moved to 16 fraction bits and held to 31 bits, ``a h``
31     22     New D, or the old D where the word is weak and the gain test
               failed. ``a h`` shifted right by ``msb + 1``
32     23     ``t = M - round_(msb+2)(a h)``
33     24     ``w``, after forgetting
34     25     Bit length of the largest ``|w|``. The new D is loaded into the
               lane's ``mtx_data`` register
35     26     Normalised M and E, exponent bound test, deferral
36     27     New word in the write-back register of its lane, where it
               waits for the commit
37-39  28-30  Control carried
40     31     Matrix request after the first ``hist_valid`` test:
               ``mtx_we`` and ``mtx_addr``. The lane writes D at edge 42
41-42  32-33  Control carried
43     34     Commit after the second ``hist_valid`` test. Bank input
               registers of the write-back, ``update_done`` and
               ``update_skip``. The bank is written at edge 44
=====  =====  ==============================================================

The lane is selected ahead of the edge-9 register from ``obs_slot`` and
the turn count that the register takes at that edge, so only one lane's
phi and D are stored. An odd phase marks a probe, which uses no
observation, so the lane that an odd phase would select does not matter.

Several values are formed in another way than the specification writes
them, with every result bit unchanged, for the reasons listed in the
following table.

======  ====================  ==================================================
Stage   Value                 Reason
======  ====================  ==================================================
6, 7    ``g``                 ``b'phi`` equals ``z'Q phi``, so two products
                              of ``b`` with phi replace the four of ``Q phi``
17, 18  ``a``, ``sgn b``      Formed again from the carried M, phi and signs,
                              which costs less than carrying them
8       Alpha threshold       Half the decoded forgetting term, taken as a
                              floor
21, 22  Matrix step           ``(p + d1) >>> (msb-8)`` equals
                              ``(p 2^(24-msb) + R) >>> 16`` with a floor
                              shift, because ``d1`` is ``R`` aligned below the
                              same point. An aligned value beyond 2^29 in
                              magnitude gives the same limited step as 2^29
23      ``t``                 ``M - ((y + 1) >>> 1)`` is ``M + ~(y >>> 1) +
                              ~y[0]`` for ``y = (a h) >>> (msb+1)``
24      ``w``                 ``(t + d2) >>> k`` is ``t >>> k`` plus the carry
                              out of ``t[k-1:0]`` moved to bit 15 plus ``R``,
                              and ``round_2k(t)`` is ``t >>> 2k`` plus
                              ``t[2k-1]``
26      Normalisation         A right shift by ``s`` or a left shift by ``l``
                              is one right shift of ``w`` moved up by 12 bits,
                              since ``l`` is at most 12 unless every ``w`` is 0
======  ====================  ==================================================

3 Covariance bank schedule
==========================

3.1 Slot, turn and phase
------------------------

The engine counts turns modulo 8. The count steps when the registered slot
goes from 495 to 0, and the phase of the observation in the stage 0
register is ``p = (slot + n) mod 8``. The actions of each phase are listed
below.

=====  ====================================  ==========================
Phase  Action in stage 0                     Lane
=====  ====================================  ==========================
0      Start update                          0
1      Mark probe                            1
2      Start update                          1
3      Mark probe                            2
4      Start update                          2
5      Mark probe                            3
6      Start update                          3
7      Mark probe                            0
=====  ====================================  ==========================

A slot of lane ``b`` is probed in the turn in which its phase is ``2b - 1``
and updated in the next turn, at phase ``2b``. Each slot of each lane is
therefore updated once in eight turns, always with the probe of the turn
before. The phase steps by two at the turn wrap, which puts two updates
of different lanes on consecutive cycles in every second turn.

3.2 Access offsets
------------------

An access is counted in the cycle in which the bank input registers hold it
(the macro acts at the end of that cycle). Relative to the cycle in which
the observation sits in stage 0, the offsets are as follows.

==================  ======  ===============================================
Access              Offset  Source
==================  ======  ===============================================
Update read         +1      Start decision in stage 0
Probe write         +5      Signs and FLAG taken at edge 12 and held two
                            cycles
Write-back          +34     Commit in stage 33
==================  ======  ===============================================

Over ``m`` cycles the phase advances by ``m``, or by ``m + 1`` where a turn
wrap lies between, and at most one wrap does so for any ``m`` below 496.
Two accesses of different kinds reach bank ``b`` in one cycle only if the
phase advance between their observations takes one of the values below,
and none of them can occur.

==========================  =====================  ====================
Pair                        Advance needed mod 8   Advance possible
==========================  =====================  ====================
Read and probe              1 over 4 cycles        4 or 5
Read and write-back         0 over 33 cycles       33 or 34
Probe and write-back        7 over 29 cycles       29 or 30
==========================  =====================  ====================

Two accesses of one kind never meet, because each comes from one
observation per cycle. With the read at +1 and the probe write at +5, a
write-back offset is free of collisions exactly when it is 2, 5, 6 or 7
modulo 8. The write-back cannot come before +34, because its commit waits
for the second ``hist_valid`` test (section 5). With the probe write at +4
the free offsets would be 4 to 7 modulo 8, and the first one after the test
+36, which would hold the new word two more cycles. The signs and FLAG are
therefore held two cycles to reach +5, and 34 is the depth of the pipeline.
Initialisation writes take every bank in every cycle, but only before
``init_done``, when nothing else starts. The assertion
``bank_single_access`` in ``top_rls`` checks every bank in every cycle.

3.3 Bank schedule per phase
---------------------------

Away from a turn wrap, the accesses in a cycle depend only on the phase of
the observation in stage 0 during that cycle. They are listed below.

=====  ====  =====  ==========
Phase  Read  Probe  Write-back
=====  ====  =====  ==========
0      --    2      3
1      0     --     --
2      --    3      0
3      1     --     --
4      --    0      1
5      2     --     --
6      --    1      2
7      3     --     --
=====  ====  =====  ==========

The following table gives the accesses around a turn wrap in which slot 495
has phase 6, with cycle 0 the cycle of slot 0. The three sources fall on
different sides of the wrap for cycles 1 to 33.

=====  =====  ================  ====  =====  ==========
Cycle  Phase  Action            Read  Probe  Write-back
=====  =====  ================  ====  =====  ==========
-1     6      Update lane 3     --    1      2
0      0      Update lane 0     3     --     --
1      1      Probe lane 1      0     2      3
2      2      Update lane 1     --    --     --
3      3      Probe lane 2      1     3      0
4      4      Update lane 2     --    --     --
5      5      Probe lane 3      2     --     1
33     1      Probe lane 1      0     --     3
34     2      Update lane 1     --    3      0
35     3      Probe lane 2      1     --     --
36     4      Update lane 2     --    0      1
=====  =====  ================  ====  =====  ==========

3.4 Realignment
---------------

A lane realignment (specification, section 4.2) moves the slot count, and
so the phase, by an arbitrary amount. Edges are counted here for the
realigning sample, which enters the lane at its edge 2 and reaches stage 0
at its edge 9. The lanes clear ``obs_valid`` and ``sts_hist_valid`` at
edge 2, so the last read before the jump is loaded into the bank input
registers at edge 3 and no read starts after it, and ``hist_valid`` at the
merge is low from edge 3. The first probe write after the jump is loaded at
edge 14 (+5). A write-back from before the jump that is loaded at edge 4 or
later is decided after ``hist_valid`` has gone low, so it is cancelled, and
those loaded earlier have reached the bank by edge 4. Probe writes from
before the jump are loaded by edge 13, before the first one after it. The
bank schedule therefore also holds across a realignment, provided all lanes
realign together.

4 Newest data
=============

An update reads the word of its own slot. The probe write to that word
belongs to the probe one turn earlier, and the previous write-back of it to
the update eight turns earlier, so both have ended at least 491 cycles
before the read. Only a realignment can bring a slot back early, and then
``obs_valid`` is low, so no read is issued. No bypass is needed. The
assertion ``fresh_word_read`` checks that no update starts while a write to
its word is in flight. The probe write changes bits [63:61] and the
write-back bits [60:0], so neither disturbs the other's field.

5 Matrix writes
===============

The new D is loaded into the lane's ``mtx_data`` register at edge 34 and
``mtx_we`` and ``mtx_addr`` follow at edge 40 with the matrix request, 32
cycles after the lane's ``obs_`` register. Updates of one lane are at least
seven cycles apart, so the data register is not reloaded before the lane
takes the write at edge 41. The assertion ``matrix_data_held`` checks this.

``hist_valid`` of the lane is tested twice. ``hist_valid`` is the merge's
edge-10 register, so in the cycle before edge ``e`` it holds the lane's
``sts_hist_valid`` of the sample ``e - 11`` slots after the update's. The
matrix request is made in the cycle before edge 40, only if the bit of the
sample 29 slots later is set. The lane's port register takes the write at
edge 41 and the macro at edge 42, and the lane drops it if a realigning
sample entered at edge 41 or earlier (specification, section 4.2). The
bit of the sample 32 slots later, in the cycle before edge 43, is clear
exactly when such a sample entered, so the write-back and the count are
committed at edge 43, when both tests have passed, and the bank is written
at edge 44. A realigning sample at edge 39, 40 or 41 therefore leaves both
``Q`` and ``D`` unwritten and the update is counted under ``SKIP_VALID``,
and one at edge 42 or later does not change the outcome of the update.

The new word is loaded at edge 36 into a register of its lane, which the
commit reads at edge 43. Updates of one lane are at least seven cycles
apart, so the next word of the lane is loaded at the earliest at the edge of
that commit. The assertion ``state_data_held`` checks this. The write-back
takes its bank address from the lane's ``mtx_addr`` register, which the
matrix request of the same update loaded and which the next request of the
lane has not yet changed. The three cycles between the request and the
commit add 25 flip-flops to the engine: the control carried in stages 31 to
33 with the result of the first test, and one more cycle of the probe signs
and FLAG (section 3.2).

6 Starts, restart guard and initialisation
==========================================

Updates and probes start only while the registered ``adapt_en`` and
``init_done`` are set. Updates also wait for the restart guard, which is
loaded with 496 while ``init_done`` is low, at every rising edge of the
registered ``adapt_en`` and at every PROBE write, and counts down once per
engine cycle. The register file raises ``probe_write`` in the cycle before
PROBE changes, so the guard covers the first 496 cycles with the new
amplitude, as it covers the first 496 cycles after a restart. The first
update after a start or a PROBE write therefore uses a probe made after it.
``A``, ``k`` (``FORGET.K`` limited to 2..15) and the dither ``R`` are taken
in the stage 0 cycle of an update, registered with it at edge 10 and used
for the whole update. In release 1.1 the motion floor test is made in the
same cycle, on ``phi`` and ``MOTION_FLOOR``, and its registered result is
carried to the stage 4 to 5 step, where the flag is tested.

Every update opportunity, an even phase in stage 0 while the engine runs,
travels to the commit stage with the first cause that skips it, and is
counted there once, on ``update_done`` or on one bit of ``update_skip``
(guard, valid, flag, alpha and bound from bit 0, and in release 1.1 motion
at bit 5). The motion floor is tested after the flag and ahead of alpha. A lane that lost history
valid is found at the commit, after the guard and a low ``obs_valid`` and
ahead of the other causes. The register file keeps the counters on the
ungated clock.

After reset the engine writes the initial word to address 0 to 511 of all
four banks, one address per cycle, and ``init_done`` rises with the last
write, 513 engine clock edges after the reset ends.

``busy`` is set while any stage, the probe hold, a bank input register,
``mtx_we``, ``update_done`` or ``update_skip`` holds work, and while the
registered ``adapt_en`` is set, because the registered value can still start
work in its last cycle. The engine clock therefore runs until every
opportunity has been counted and the matrix port has returned to idle.

7 Implementation notes
======================

The following points are interpretations of the specification, section 6,
that a model of the engine must follow to agree bit for bit.

* The turn count advances only on edges of the engine's clock. While the
  region is gated it stands still, and the first edge after a restart
  compares the new slot with the last one seen before the stop. The restart
  guard covers any phase change this causes.
* Probes are marked only while adaptation runs. A probe made while
  adaptation is off would be overwritten before any update could read it.
* Where ``c - k`` is negative, ``2^(c-k)`` is taken as
  ``floor(2^c / 2^k) = 0``, and the alpha threshold is half the forgetting
  term rounded down.
* ``floor(log2 A)`` is taken as -1 for ``A = 0`` in the exponent bound.
* The error limit sat16 in step 6 never acts, because the values cannot
  reach it. It is kept for exactness.
