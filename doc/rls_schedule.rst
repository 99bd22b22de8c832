===============================
Cedaredge-TFB RLS schedule
===============================

1 Design
========

The RLS engine (``top_rls``) takes one observation per cycle in its own
register at edge 9, that of the lane which the phase of the slot selects,
and runs a fully pipelined update of 31 stages. It accepts a new update in every cycle, so the two updates that
meet at a turn wrap need no stall. Each lane has one covariance bank, a
single-port 512x64 macro that serves three kinds of access: the read of an
update, the kick capture write and the write-back of an update. The
schedule below places these accesses so that no bank ever sees two in one
cycle. Edges are numbered as in the specification, section 3.3, and stage
``s`` is the register loaded at edge ``9 + s``.

2 Pipeline
==========

The stages are listed in the following table. Every path through a stage
passes at most one multiplier, one wide shift or a short chain of sums,
followed at most by a limit, and the 42-bit leading-one search, the
normalising shift and the divider each have stages of their own.

=====  =====  ==============================================================
Edge   Stage  Register content
=====  =====  ==============================================================
9      0      phi and D of the lane that the phase selects, slot, valid
               bits, turn count, the registered ``adapt_en`` and
               ``forget_k``. Phase and start decisions are taken from this
               register
10     1      The lane's phi, D and k. Bank input registers of the read
11     2      phi, D and k carried. The bank is read at this edge
12     3      Read data in the bank's capture register
13     4      Covariance word of the lane, D phi products
14     5      M phi products, error e = kick - round10(D phi), FLAG test
15     6      h1, h2
16     7      phi_h h1, phi_v h2
17     8      den, with q taken as 0 where negative, and the term
               2^(E+10) - 2^(E+10-k) decoded from the carried E and k
18     9      Leading one of den
19     10     dm, den normalised to [2^15, 2^16)
20-27  11-18  Restoring division of 2^31 by dm, two quotient bits per stage
28     19     h rm, partial products
29     20     h rm
30     21     h rm shifted right by msb - 9, held to 27 bits
31     22     kk, rounded and limited to 26 bits
32     23     e kk and h kk, partial products split at gain bit 13
33     24     Rounded products, round14(e kk) and round24(h1 kk_v) limited
               to 14 bits, round24(h1 kk_h) and round24(h2 kk_v) as their
               low 11 bits with range flags
34     25     t11, t22 and t12, the last in 15 bits. The new D is loaded
               into the lane's ``mtx_data`` register
35     26     w, after forgetting, with w12 in 16 bits
36     27     Normalisation decision
37     28     Normalised M and E, diagonal at least 1
38     29     M12 squared, M11 M22, min(M11, M22) - 1
39     30     New M12 after the definiteness limit, new word
40     31     Commit. Bank input registers of the write-back, ``mtx_we``,
               ``mtx_addr`` and ``update_done``. The bank is written at
               edge 41
=====  =====  ==============================================================

The lane is selected ahead of the edge-9 register from ``obs_slot`` and
the turn count that the register takes at that edge, so only one lane's
phi and D are stored. An odd phase marks a kick capture, which uses no
observation, so the lane that an odd phase would select does not matter.

Several registers are narrower than the values they come from. Each
narrowing leaves every result bit unchanged, for the reasons listed in the
following table.

==========  =============  ====================================================
Stage       Register       Reason
==========  =============  ====================================================
10-17       Divisor        Bit 15 of the normalised value is always set and is
                           not stored
21          Shifted h rm   Every value beyond 27 bits rounds to a gain beyond
                           26 bits of the same sign, and so takes the same
                           limit
24          round14(e kk)  Only the value limited to 14 bits is used
24          round24(h kk)  The clamp of t11 and t22 at zero needs only the low
            diagonal       11 bits, whether the value exceeds 2047 and whether
                           it is negative
24          round24(h1     A value beyond 14 bits makes the magnitude of w12
            kk_v)          exceed 4095 in either case, so the 13-bit limit
                           after forgetting gives the same M12
25, 26      t12, w12       Follow from the 14-bit product, with k at least 2
==========  =============  ====================================================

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
1      Mark kick capture                     1
2      Start update                          1
3      Mark kick capture                     2
4      Start update                          2
5      Mark kick capture                     3
6      Start update                          3
7      Mark kick capture                     0
=====  ====================================  ==========================

A slot of lane ``b`` is captured in the turn in which its phase is
``2b - 1`` and updated in the next turn, at phase ``2b``. Each slot of each
lane is therefore updated once in eight turns, always with the kick of the
turn before. The phase steps by two at the turn wrap, which puts two updates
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
Kick capture write  +4      Applied kick taken at edge 12 and held a cycle
Write-back          +31     Commit in stage 30
==================  ======  ===============================================

Over ``m`` cycles the phase advances by ``m``, or by ``m + 1`` where a turn
wrap lies between, and at most one wrap does so for any ``m`` below 496.
Two accesses of different kinds reach bank ``b`` in one cycle only if the
phase advance between their observations takes one of the values below,
and none of them can occur.

==========================  =====================  ====================
Pair                        Advance needed mod 8   Advance possible
==========================  =====================  ====================
Read and kick               1 over 3 cycles        3 or 4
Read and write-back         0 over 30 cycles       30 or 31
Kick and write-back         7 over 27 cycles       27 or 28
==========================  =====================  ====================

Two accesses of one kind never meet, because each comes from one
observation per cycle. With the read at +1 and the kick at +4, a write-back
offset is free of collisions exactly when it is 4, 5, 6 or 7 modulo 8. The
kick is held one extra cycle to reach +4, and 31 is the natural depth of the
pipeline. Initialisation writes take every bank in every cycle, but only
before ``init_done``, when nothing else starts. The assertion
``bank_single_access`` in ``top_rls`` checks every bank in every cycle.

3.3 Bank schedule per phase
---------------------------

Away from a turn wrap, the accesses in a cycle depend only on the phase of
the observation in stage 0 during that cycle. They are listed below.

=====  ====  ====  ==========
Phase  Read  Kick  Write-back
=====  ====  ====  ==========
0      --    --    --
1      0     3     1
2      --    --    --
3      1     0     2
4      --    --    --
5      2     1     3
6      --    --    --
7      3     2     0
=====  ====  ====  ==========

The following table gives the accesses around a turn wrap in which slot 495
has phase 6, with cycle 0 the cycle of slot 0. The three sources fall on
different sides of the wrap for cycles 1 to 30.

=====  =====  ================  ====  ====  ==========
Cycle  Phase  Action            Read  Kick  Write-back
=====  =====  ================  ====  ====  ==========
-1     6      Update lane 3     --    --    --
0      0      Update lane 0     3     2     0
1      1      Capture lane 1    0     --    --
2      2      Update lane 1     --    3     1
3      3      Capture lane 2    1     --    --
4      4      Update lane 2     --    --    2
5      5      Capture lane 3    2     1     --
30     6      Update lane 3     --    --    3
31     7      Capture lane 0    3     2     0
32     0      Update lane 0     --    --    --
33     1      Capture lane 1    0     3     1
=====  =====  ================  ====  ====  ==========

3.4 Realignment
---------------

A lane realignment (specification, section 4.2) moves the slot count, and
so the phase, by an arbitrary amount. The lanes clear ``obs_valid`` and
``sts_hist_valid`` at once, so no read starts after the jump, and
``hist_valid`` at the merge is low about five cycles before the jumped
observation reaches stage 0. The first kick write after the jump comes at
+4. A write-back from before the jump that could meet it is loaded three or
more cycles after the jumped observation, so its commit sees the low
``hist_valid`` and is cancelled, and earlier write-backs have ended. Kick
writes from before the jump end before the first one after it. The bank schedule therefore also holds
across a realignment, provided all lanes realign together.

4 Newest data
=============

An update reads the word of its own slot. The kick write to that word
belongs to the capture one turn earlier, and the previous write-back of it
to the update eight turns earlier, so both have ended at least 492 cycles
before the read. Only a realignment can bring a slot back early, and then
``obs_valid`` is low, so no read is issued. No bypass is needed. The
assertion ``fresh_word_read`` checks that no update starts while a write to
its word is in flight. The write-back masks bits [38:0] and the kick write
masks bits [63:39], so neither disturbs the other's field.

5 Matrix writes
===============

The new D is loaded into the lane's ``mtx_data`` register at edge 34 and
``mtx_we`` and ``mtx_addr`` follow at edge 40 with the commit, 32 cycles
after the lane's ``obs_`` register. Updates of one lane are at least seven
cycles apart, so the data register is not reloaded before the lane takes the
write at edge 41. The assertion ``matrix_data_held`` checks this. A lane's
matrix write and its covariance write-back are committed together, in the
cycle before edge 40, when ``hist_valid`` of the lane is tested. Because
``hist_valid`` is the merge's edge-10 register, an update of the sample of
slot ``s`` commits only if the lane's ``sts_hist_valid`` is set for the
sample 29 slots later.

6 Starts, restart guard and initialisation
==========================================

Updates and kick captures start only while the registered ``adapt_en`` and
``init_done`` are set. Updates also wait for the restart guard, which is
loaded with 496 while ``init_done`` is low and at every rising edge of the
registered ``adapt_en``, and counts down once per engine cycle. The first
update after a start therefore uses a kick captured after it. The forgetting
exponent is sampled with the observation at edge 9, limited to 2..10, and
used for the whole update.

After reset the engine writes the initial word to address 0 to 511 of all
four banks, one address per cycle, and ``init_done`` rises with the last
write, 513 engine clock edges after the reset ends.

``busy`` is set while any stage, the kick hold, a bank input register,
``mtx_we`` or ``update_done`` holds work, and while the registered
``adapt_en`` is set, because the registered value can still start work in
its last cycle. The engine clock therefore runs until every started update
has written back and the matrix port has returned to idle.

7 Implementation notes
======================

The following points are interpretations of the specification, section 6,
that a model of the engine must follow to agree bit for bit.

* The turn count advances only on edges of the engine's clock. While the
  region is gated it stands still, and the first edge after a restart
  compares the new slot with the last one seen before the stop. The restart
  guard covers any phase change this causes.
* Kick captures are marked only while adaptation runs. A capture made while
  adaptation is off would be overwritten before any update could read it.
* Where ``mx`` is 0 in normalisation step 10, the shift count is ``31 - E``,
  so E becomes 31 and the mantissas stay 0 until step 11 raises the
  diagonal to 1.
* M12 is limited to 12 bits before the definiteness test. Any magnitude of
  2048 or more fails the test and is replaced in any case, so the result is
  the same as with the unlimited value.
* The error limit sat16 in step 6, the final 12-bit limit of M12 and the
  upper bound of t11 and t22 never act, because the values cannot reach
  them. They are kept for exactness.
