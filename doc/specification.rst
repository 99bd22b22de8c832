=====================================
Cedaredge-TFB feedback processor
=====================================

1 Design
========

Cedaredge-TFB is the digital core of the transverse bunch-by-bunch feedback
chip of a 3 GeV ring with 1,984 bunch slots. In every cycle of ``core_clk``
(127.15 MHz, RF/4) the on-die ADC delivers four bunches, each as a 12-bit
horizontal and a 12-bit vertical sample, and the block returns one kick pair
for each of them to the on-die kicker DAC. That is 508.6 million kick pairs per
second in each plane.

Lane ``i`` serves bunches ``4k+i``. A lane therefore has 496 slots and sees
one slot per cycle. The design has two levels. ``tfb_lane`` is a hardened
partition placed four times (``u_lane0`` to ``u_lane3``). ``tfb_top`` holds
the lanes, the RLS engine with its covariance store, the kick merge, the
converter port registers, the APB3 registers and the clock trunk.

The sizing parameter ``FIR_TAPS`` (2 to 4) sets the number of 2x2 tap
matrices of the lane's FIR.

2 Number formats and rounding
=============================

All samples, kicks and matrix entries are two's complement. The formats are
listed in the following table, where Qm.n has m integer bits including the
sign and n fraction bits.

============================  =======  ========  =======================
Quantity                      Bits     Format    Reset or initial value
============================  =======  ========  =======================
ADC sample, gained sample x   12       integer   --
Gain (per lane and plane)     16       Q2.14     16384 (1.0)
FIR tap entry T(j)[r][c]      16       Q2.14     0
FIR output f                  12       integer   --
Slot matrix entry D[r][c]     12       Q2.10     identity (1024, 0, 0, 1024)
Kick                          12       integer   --
Motion phi = x(n) - x(n-1)    13       integer   --
============================  =======  ========  =======================

Every rounding in the datapath is round half up: to drop ``s`` fraction
bits from a value ``v``, the result is ``(v + 2^(s-1)) >>> s`` with an
arithmetic shift. ``sat_w(v)`` limits ``v`` to the range of a ``w``-bit
signed number, ``[-2^(w-1), 2^(w-1)-1]``.

3 Lane datapath
===============

3.1 Function
------------

For the sample of slot ``s`` in turn ``n``, with planes indexed h = 0 and
v = 1, the lane computes the following.

* Gained sample: ``x_c(n) = sat12(round14(smp_c * gain_c))``.
* FIR: ``f_r(n) = sat12(round14(sum over j < FIR_TAPS, c of
  T(j)[r][c] * x_c(n-j)))``. ``x(n-1)`` to ``x(n-3)`` come from the slot's
  history word.
* Kick: ``kick_r(n) = sat12(round10(sum over c of D(s)[r][c] * f_c(n)))``.
* Motion for the RLS: ``phi_c(n) = x_c(n) - x_c(n-1)``, 13 bits, exact.

The history store keeps ``x(n-1)``, ``x(n-2)`` and ``x(n-3)`` of every slot in
one 72-bit word, and rewrites it each turn with ``x(n)``, ``x(n-1)`` and
``x(n-2)``. The FIR uses only as many of them as ``FIR_TAPS`` needs, but the
word always holds three turns.

3.2 Word layouts
----------------

The history word and the slot matrix word are laid out as follows. A pair
``{v, h}`` has the horizontal value in its lower 12 bits.

=============  ==========  =========================================
Word           Bits        Content
=============  ==========  =========================================
History        [23:0]      ``{x_v(n-1), x_h(n-1)}``
History        [47:24]     ``{x_v(n-2), x_h(n-2)}``
History        [71:48]     ``{x_v(n-3), x_h(n-3)}``
Slot matrix    [11:0]      ``D[0][0]`` (h from h)
Slot matrix    [23:12]     ``D[0][1]`` (h from v)
Slot matrix    [35:24]     ``D[1][0]`` (v from h)
Slot matrix    [47:36]     ``D[1][1]`` (v from v)
=============  ==========  =========================================

History bits [31:0] are held in the first 512x32 macro, [63:32] in the second
and [71:64] in bits [7:0] of the 512x16 macro, whose upper byte is never
written. Slot matrix bits [31:0] are held in a 512x32 macro and [47:32] in a
512x16 macro.

3.3 Pipeline
------------

The latency from the ADC pins to the DAC pins is 12 cycles: a sample present
at the ADC pins before edge 1 leaves the DAC port register at edge 12. The
registers at each edge are listed below.

====  =====  ===============================================================
Edge  Level  Register
====  =====  ===============================================================
1     top    ADC port bank (``adc_data``, ``adc_turn``)
2     lane   Input register (``smp_``), slot counter
3     lane   Gain products. History SRAM read clocked at this edge
4     lane   ``x(n)`` rounded and saturated. History word in its capture register
5     lane   FIR products. ``phi(n)``. History write of the new word
6     lane   FIR partial sums. Slot matrix SRAM read clocked at this edge
7     lane   ``f(n)`` rounded and saturated. Slot matrix in its capture register
8     lane   Decoupling products. ``obs_`` output register (phi, D, slot, valid)
9     lane   Kick pair in the lane output register (``kick_``), ``sts_hist_valid``
10    top    Kick port register of each lane
11    top    Kick limit and feedback switch (the applied kick)
12    top    DAC port bank (``dac_data``)
====  =====  ===============================================================

The history word of slot ``s`` is read at edge 3 from the address of the
sample that entered at edge 2, and the new word is written at edge 5. Reads
and writes of one macro are therefore two slots apart and never meet on one
address. The slot matrix is read at edge 6 and written only by the RLS
through the ``mtx_`` port (section 6.7).

4 Slot counter, turn marker and history valid
=============================================

4.1 Slot counter
----------------

Each lane has a slot counter in its always-clocked control region. It gives
the slot of the sample in the input register and counts 0 to 495. After a
reset the lane is unaligned, the counter holds at 0 and the datapath makes no
SRAM access. The first sample with ``smp_turn`` set after initialisation has
ended aligns the lane: that sample is slot 0, and the counter then runs freely,
wrapping from 495 to 0.

4.2 Marker check
----------------

While the lane is aligned, each marker is checked against the counter.

=========================================  ====================================
Case                                       Effect
=========================================  ====================================
Marker with slot 0                         None
Slot 0 without a marker (missing, late)    ``sts_marker_err`` pulses. The
                                           counter keeps its place
Marker with a slot other than 0 (early,    ``sts_marker_err`` pulses. The lane
late)                                      realigns: the sample is slot 0
=========================================  ====================================

A realignment clears the history valid count at once, sets ``obs_valid`` and
``sts_hist_valid`` to 0 for every sample already in the pipeline, cancels the
history writes in flight, and drops every ``mtx_`` write until history is
valid again. The history writes cancelled are those of the two samples that
entered the input register before the realigning sample. The history write
clocked at the edge at which the realigning sample enters, that of the
sample that entered three edges before it, is made.

``mtx_`` writes are dropped from the edge after the one at which the
realigning sample enters the input register: the slot matrix write clocked
at the edge at which it enters is made, and every one clocked at a later
edge is dropped until history is valid again. The lane's port register takes ``mtx_we`` one edge after the
top raises it and writes the macro at the next edge, so a write whose
``mtx_we`` the top raises two or more edges before the realigning sample
enters is made, and one raised one edge before it or later is dropped. The
matrix write of an RLS update, raised at edge 40 of the update's own sample
(section 6.8), is therefore dropped if the realigning sample enters at edge
41 or earlier, and made if it enters at edge 42 or later.

A late marker therefore gives two pulses, one at slot 0 and one when it
arrives.

4.3 History valid
-----------------

The valid count counts slot-0 samples that enter the input register while
the datapath runs, including the sample that aligns the lane. It is cleared by
a reset, by a realignment and whenever the datapath region is stopped. A
sample is valid when it enters with the count at 4 or more after counting it,
so its history word holds three full turns written by the running datapath.
The valid bit travels with the sample, so ``obs_valid`` and
``sts_hist_valid`` belong to the sample in those output registers.

4.4 Tap commit
--------------

Tap writes go to shadow registers. A commit copies all shadow taps to the
active set at the edge at which slot 0 enters the edge-4 register (x(n)), so
every slot of one turn uses one tap set. While the lane is unaligned a commit
takes effect at once, and so does a commit while the datapath region is
stopped. A commit pending when the region stops is copied at the stop, at the
first edge that the gate holds back from the region. ``sts_commit_busy`` is
set from the commit until the copy. A commit while one is pending leaves one
commit pending. A shadow write in the same cycle as the copy lands in the
shadow register after the copy.

5 Top datapath
==============

5.1 ADC port bank
-----------------

``adc_data`` is registered at edge 1 in a bank whose clock is gated with the
lane datapaths. The ``adc_turn`` register is always clocked, so the marker
reaches the lanes' marker check whatever the datapath does. Lane ``i`` gets
``adc_data[24i+11:24i]`` as ``smp_h`` and ``adc_data[24i+23:24i+12]`` as
``smp_v``.

5.2 Kick merge, probe and feedback switch
-----------------------------------------

At edge 10 the four kick pairs are registered with each lane's
``sts_hist_valid``, together with the probe mark of the slot that the RLS
schedule selects (section 6.2) and its signs. At edge 11 each kick is limited
to ``[-F, +F]`` of its plane, where ``F = max(KICK_LIMIT - A, 0)`` and ``A``
is ``PROBE.A``. ``F`` applies to every kick, whether or not the probe is
enabled. For the marked lane, ``A * z`` is then added to the limited
kick, so the probed kick never passes ``KICK_LIMIT`` and the probe is always
applied exactly. Both steps lie in the same stage, so the latency stays 12
cycles.

The probe is added only where the slot was marked in stage 0 (section 6.2),
the probe is enabled, that is ``A`` is not 0 and is at most both limits, and
the switch is closed, all three tested at edge 11. Marks are made only while
stage 0 holds ``ADAPT_EN`` set, but ``ADAPT_EN`` is not tested again, so a
mark is applied even where ``ADAPT_EN`` has been cleared since. The applied
kick then passes the feedback switch. The switch is closed, and the kick
applied, only while ``CTRL.FB_EN`` is set, initialisation has ended and all
four lanes report history valid in that cycle. Otherwise the applied kick
is 0.

When the marked kick leaves the switch, the signs and ``FLAG`` are written
into the slot's covariance word (section 6.4). ``FLAG`` is set when the
switch was closed and the probe enabled. It never depends on ``z`` or on the
kick's value, because a flag that changes with a pinned kick would tie ``z``
to the motion and bias ``D``.

The applied kick is registered at edge 12 in the DAC bank, lane ``i`` on
``dac_data[24i+23:24i]`` with the horizontal kick in the lower 12 bits.

6 RLS engine
============

6.1 Purpose
-----------

The RLS identifies, for each slot, the inverse of the slot's kick response
``B(s)``, the matrix that maps a kick to the turn-to-turn motion that it
causes, and writes it as the slot's ``D(s)``. In closed loop the feedback kick
is a linear function of the slot's own past motion, so a regression of the
applied kick on the motion would return the control law. The engine therefore
adds a small probe kick ``y = A z`` to one slot at a time, where ``A`` is
``PROBE.A`` in kick LSBs and ``z`` is a pair of random signs, and runs an
instrumental-variable RLS with ``z`` as the instrument. Because ``z`` is
independent of everything before it, the forgotten sum of ``phi z'`` tends to
``A B`` whatever the taps and the present ``D``, and ``D`` tends to
``B^-1``.

The engine keeps, for each slot, ``Q``, the inverse of the forgotten sum
``S = sum lambda^(n-i) phi_i z_i'``, and updates ``Q`` and ``D`` by the
Sherman-Morrison form below. The forgetting factor is ``lambda = 1 - 2^-k``,
where ``k`` is ``FORGET.K`` limited to 2..15.

6.2 Schedule
------------

All lanes present the same slot in every cycle. The top keeps a turn count
``n``, which starts at 0 after reset and counts each ``obs_slot`` step from
495 to 0 while ``ADAPT_EN`` is set. The phase of the observation in the
engine's stage 0 register is ``p = (obs_slot + n) mod 8``.

* ``p = 2b-1 (mod 8)``: slot ``obs_slot`` of lane ``b`` is marked for
  probing. Two cycles later the same sample's kick leaves the switch with the
  probe added (section 5.2), and the two signs and the flag are written into
  word ``obs_slot`` of bank ``b`` with a bit-mask write.
* ``p = 2b``: the engine starts an update of slot ``obs_slot`` of lane ``b``
  from ``phi = x(n) - x(n-1)`` of this turn and the signs held in the word.

One turn after its probe the same slot returns at ``p = 2b``, so every update
pairs a probe with the motion of the following turn. While a lane is
unaligned or its datapath is stopped, ``obs_slot`` holds and ``p`` stands
still, so an update starts in every such cycle with an even ``p`` while
``ADAPT_EN`` is set. These starts are skipped and counted under
``SKIP_GUARD`` or ``SKIP_VALID``. At the turn wrap ``p``
steps by two, which puts two updates on consecutive cycles in every second
turn. The engine accepts one update in every cycle. The covariance bank
schedule, with the read, the probe write and the write-back of each update and
their offsets, is given in the RLS schedule table (Cedaredge-TFB RLS schedule,
section 3), and the update pipeline in its section 2.

The following table shows the 16 observations around the wrap from turn 1 to
turn 2. Updates fall on consecutive cycles at slots 495 and 0. At the wraps
from an even to an odd turn, ``p`` steps from 6 to 0 instead, leaving three
cycles between two updates.

====  ========  ===  ============================  ===============================
n     obs_slot  p    Update started                Slot probed
====  ========  ===  ============================  ===============================
1     488       1    --                            lane 1, slot 488
1     489       2    lane 1, slot 489              --
1     490       3    --                            lane 2, slot 490
1     491       4    lane 2, slot 491              --
1     492       5    --                            lane 3, slot 492
1     493       6    lane 3, slot 493              --
1     494       7    --                            lane 0, slot 494
1     495       0    lane 0, slot 495              --
2     0         2    lane 1, slot 0                --
2     1         3    --                            lane 2, slot 1
2     2         4    lane 2, slot 2                --
2     3         5    --                            lane 3, slot 3
2     4         6    lane 3, slot 4                --
2     5         7    --                            lane 0, slot 5
2     6         0    lane 0, slot 6                --
2     7         1    --                            lane 1, slot 7
====  ========  ===  ============================  ===============================

The probe of lane 1, slot 488, in turn 1, is used by the update of the same
slot in turn 2, where ``p = (488 + 2) mod 8 = 2``. Slot ``s`` of lane ``b``
is updated in the turns with ``(s + n) mod 8 = 2b``, which is exactly once in
every eight turns.

6.3 Probe sequence
------------------

The signs come from a 16-bit Fibonacci LFSR in the kick merge with the
polynomial ``x^16 + x^14 + x^13 + x^11 + 1``. With state ``L[15:0]`` the next
state is ``{L[14:0], L[15] ^ L[13] ^ L[12] ^ L[10]}``. The core reset sets
``L = 0xACE1``. The LFSR steps at the end of every cycle in which the engine's
stage 0 holds ``ADAPT_EN`` set and an observation whose ``obs_valid`` is set
in all four lanes, and holds otherwise, so the first such observation uses
0xACE1. Its state therefore depends only on the samples since the history
became valid, not on the timing of register writes.

For an observation in stage 0 in a cycle with state ``L``, the probe signs
are ``z_h = -1`` if ``L[0]`` is set and ``+1`` otherwise, and ``z_v = -1`` if
``L[8]`` is set and ``+1`` otherwise. The same state ``L`` is the dither word
``R`` of an update that starts in that cycle (section 6.5). In the word, a sign
bit of 1 stands for -1.

6.4 Covariance word
-------------------

Each bank is a 512x64 single-port macro, and word ``s`` of bank ``b`` belongs
to slot ``s`` of lane ``b``. ``Q`` is held as four signed mantissas with a
shared exponent, ``Q[r][c] = M_rc * 2^-(E+13)``. Its fields are listed below.

=========  =====  ==========================================================
Bits       Name   Content
=========  =====  ==========================================================
[13:0]     M11    signed mantissa
[27:14]    M12    signed mantissa
[41:28]    M21    signed mantissa
[55:42]    M22    signed mantissa
[60:56]    E      exponent, 0 to 31
[61]       SH     held probe sign, horizontal (1 for -1)
[62]       SV     held probe sign, vertical (1 for -1)
[63]       FLAG   the probe was applied with the switch closed and A not 0
=========  =====  ==========================================================

The initial word, written by the initialisation, is ``M11 = M22 = 4096``,
``M12 = M21 = 0``, ``E = 3`` (``Q = I / 16``), clear signs and a clear flag.
This is a weak prior, equal to the data of a fraction of one update, so the
data soon outweigh the start value of ``D``. A word whose ``E`` is 3 or less
is no stronger than the initial word and is called weak below. The first
updates from a weak word can need ``Q`` to grow. Where the update's motion
reaches the floor in both planes, the alpha test does not skip a weak word,
and the exponent bound skips it only where the new ``E`` would be below 1
(section 6.6). An update of a weak word
whose gain row is nearly orthogonal to the motion writes ``Q`` and keeps
``D`` (section 6.5, step 7). The initial word with ``M21`` from 1 to 14 is the
initial word with that many deferred updates (section 6.6), and the engine
treats it as the initial word. The probe write changes bits [63:61] only, and
the write-back of an update bits [60:0] only.

After each update the mantissas are normalised so that the largest magnitude
has bit 12 as its highest set bit (4096 to 8192), unless ``E`` is held at 31.

6.5 Update
----------

An update of slot ``s`` of lane ``b`` takes ``phi`` (13-bit pair) and ``D``
(four Q2.10 entries) from the observation, the word of bank ``b``, ``A`` and
``k`` as they were in its stage 0 cycle, and the dither word ``R`` of that
cycle. Every quantity is an exact integer unless a rounding is stated.
``round_s(v)`` is ``floor((v + 2^(s-1)) / 2^s)`` and ``v >>> s`` is
``floor(v / 2^s)``. With ``zh`` and ``zv`` the held signs as +1 or -1, and
``c = E + 13``, it computes the following.

=====  ===============================================================  ========
Step   Computation                                                      Bits
=====  ===============================================================  ========
1      ``b_h = zh*M11 + zv*M21``, ``b_v = zh*M12 + zv*M22`` (b' = z'Q)  16
2      ``a_r = M_r1*phi_h + M_r2*phi_v`` for r = 1, 2 (a = Q phi)       28
3      ``g = b_h*phi_h + b_v*phi_v``, ``l = 2^c - (2^c >>> k)``         47
       (``lambda * 2^c``, an integer for every ``k``), and
       ``den = l + g``, which is ``alpha * 2^c`` with
       ``alpha = lambda + z'Q phi``
4      ``msb`` is the index of the highest set bit of ``|den|``,        16
       with ``|den|`` taken as ``l >>> 1`` where
       ``|den| < l >>> 1``, ``E <= 3``, ``|phi_h| >= F`` and
       ``|phi_v| >= F`` (section 6.6, order 5).
       ``dm`` is ``|den|`` with bit ``msb`` moved to bit 15
       (``|den| >> (msb-15)``, or ``<< (15-msb)`` where ``msb < 15``),
       ``rm = min(floor(2^31 / dm), 2^16 - 1)``, and ``sgn`` is the
       sign of ``den``. Then ``1/den = sgn * rm * 2^-(msb+16)`` to 16
       bits
5      ``h_c = round_14(sgn * b_c * rm)`` for c = h, v, the gain row    18
       ``h = r b`` at scale ``2^-(msb+2)``
6      ``e_r = sat16(A*z_r - round_10(D[r][0]*phi_h``                   16
       ``+ D[r][1]*phi_v))``
7      ``D[r][c] = sat12(D[r][c]``                                      12
       ``+ sat14((e_r*h_c + d1) >>> (msb-8)))``, with the dither
       ``d1 = R << (msb-24)`` where ``msb >= 24`` and
       ``R >> (24-msb)`` otherwise. ``D`` is kept unchanged
       where ``E <= 3`` and
       ``4|g| < (|b_h| + |b_v|) max(|phi_h|, |phi_v|)``
8      ``t_rc = M_rc - round_(msb-8)(round_10(a_r) * h_c)``, with       33
       ``round_10(a_r)`` in 18 bits
9      ``w_rc = t_rc + ((t_rc + d2) >>> k) + round_2k(t_rc)``, the      33
       division by ``lambda``, with the dither ``d2 = R >> (16-k)``
10     Normalisation: with ``L`` the bit length of ``max |w_rc|`` and   14
       ``s = L - 13``, if ``s > 0`` then ``M = w >>> s`` and
       ``E = E - s``. Otherwise ``M = w << l`` and ``E = E + l`` with
       ``l = min(-s, 31 - E)``, or ``l = 31 - E`` where every ``w``
       is 0
=====  ===============================================================  ========

The new ``M`` and ``E`` are written back, and the new ``D`` is sent to lane
``b`` at address ``s``. Where step 7 keeps ``D``, the old ``D`` is sent, and
the update is written and counted in ``UPDATES`` as any other. A deferred
update (section 6.6) writes its word back and is counted in ``UPDATES``, but
sends no ``D``. The dither
makes the rounding of the matrix step and of the forgetting unbiased. Without it, a correction of ``D`` below half an
LSB per update is rounded away, and ``D`` stops short of ``B^-1`` by several
LSBs.

6.6 Skipped updates
-------------------

An update that is skipped writes neither ``Q`` nor ``D``. Each skip is counted
once, under the first cause that applies in the order below, in the counter
of that cause (interface description, section 3). Only updates that are
written count in ``UPDATES``. The motion floor (order 4) is added in release
1.1. Release 1.0 tests the other five causes in the same order and has no
``SKIP_MOTION`` counter.

=====  ===========  =========================================================
Order  Counter      Cause
=====  ===========  =========================================================
1      SKIP_GUARD   The engine is in its restart guard: the 496 cycles after
                    its clock region starts (after reset or when
                    ``ADAPT_EN`` is set) and after each write to ``PROBE``.
                    The guard and the probe marks start in the same cycle,
                    the first in which stage 0 holds ``ADAPT_EN``.
                    Probes are still applied during the guard, so every
                    update after it pairs motion with a probe of the same
                    amplitude in the turn before
2      SKIP_VALID   ``obs_valid`` is 0 at the start, or lane ``b`` no longer
                    reports history valid at the write-back
3      SKIP_FLAG    The word's ``FLAG`` is clear: the switch was open or
                    ``A`` was 0 at the probe. With no probe applied, ``y``
                    and ``z`` are unrelated to the motion
4      SKIP_MOTION  Release 1.1. ``|phi_h| < F`` and ``|phi_v| < F``, where
                    ``F`` is the smaller of ``MOTION_FLOOR.FLOOR`` and
                    ``A >> 1``, in the LSBs of ``x``. The slot shows no
                    response to the probe, so the update could only move
                    ``D`` by the probe. ``F = 0`` never skips
5      SKIP_ALPHA   ``|den| < l >>> 1``, that is
                    ``|alpha| < lambda/2``. The reciprocal would amplify
                    rounding and noise. A negative ``alpha`` of larger
                    magnitude is used, since ``det S`` changes sign only
                    through such a step, and a slot whose response has a
                    negative determinant needs it. An update of a weak word
                    with ``|phi_h| >= F`` and ``|phi_v| >= F`` is not
                    skipped: ``|den|`` is taken as ``l >>> 1`` with the sign
                    of ``den`` (positive where ``den`` is 0). This is an
                    exact step of ``Q``, and of ``D`` unless step 7 keeps
                    it, with the sample weighted by 2/3 to 2
6      SKIP_BOUND   Normalisation shifts right (``s > 0``) and the new ``E``
                    is below ``Ebound = k + floor(log2 A) - 1``, or below 1
                    for a weak word with ``|phi_h| >= F`` and
                    ``|phi_v| >= F``. With no
                    response to the probe ``Q`` grows as ``lambda^-n`` and
                    ``D`` drifts by about ``A Q`` per update. The bound
                    stops both once ``|Q|`` passes ``2^-Ebound``, which is
                    one to two times its steady value for ``|D|`` near 1.
                    In release 1.1 the floor takes such updates first where
                    the motion is below it (beam lost, an empty bucket), and
                    the bound acts on those whose noise passes the floor
=====  ===========  =========================================================

With ``A = 0`` every probe write clears ``FLAG``, so no update is written.
The steady ``Q`` is about ``B^-1 / (A 2^k)``, so ``E`` settles near
``k + log2 A``. Between the initial word and the bound, an update that lowers
``E`` below ``Ebound`` is skipped, and one that raises it is written. Once
``E`` is above 3 it therefore never returns to the weak range while
``Ebound`` is 4 or more.

The weak word is treated apart because its first updates can need ``Q`` to
grow. Where ``z'Bz`` is the same for every sign pair the skip would meet the
unchanged word at every later update, and identification would never start.
For ``B = [a b; -b -a]`` (``diag(1, -1)``, a pure coupling ``[0 1; -1 0]``)
``z'Bz = 0``, so ``alpha = lambda`` and the first step from ``Q = I/16``
takes the largest mantissa to three times its start, lowering ``E`` to 2.
For ``B = [a b; -b a]``, ``z'Bz = 2a``, and where that is near
``-16 lambda / A`` (``a = -0.25`` at ``A = 32``, as in
``[-0.25 1; -1 -0.25]``) ``alpha`` is near 0 for every sign pair. Releases
1.0 to 1.2 apply the alpha test and the bound to every word and stall at the
initial word for these responses. The motion test keeps the rule away from
the noise of an empty slot (see below), since such a sample reaches ``F`` in
one plane only almost every time. For the same reason the rule does not act
on a response whose probe response stays below ``F`` in one plane. A slot
therefore starts from the initial word only where, for some sign pair, either
``|alpha|`` of the initial word is at least ``lambda/2`` and the step does not
grow ``Q``, or the probe moves both planes by ``F`` or more
(``A |(B z)_r| >= F`` for both rows). ``[-0.25 0.5; -0.5 -0.25]`` has
``alpha`` near 0 for every sign pair at ``A = 32`` and moves one plane by
``A/4``, so it needs ``A = 64`` with ``F = 16``. With a smaller ``A`` the
slot mostly keeps its initial word and ``SKIP_ALPHA`` counts its updates. A
sample whose noise carries the low plane over ``F`` is counted by
``SKIP_BOUND``, or by ``UPDATES`` where it is deferred or written, and a
written one starts identification, with large first steps of ``D``. In the
model's sweep of this response in open loop at ``A = 32`` (section 6.10,
turns 10 to 2,400, four noise draws) ``SKIP_BOUND`` counts 255 to 276
updates beside about 592,300 counted by ``SKIP_ALPHA``, and in two draws one
slot starts in this way and is within 5% of ``B^-1`` at turn 2,400. Any rule
that took such a sample with one plane below ``F`` would also take the noise
of an empty slot that passes ``F`` in the other plane, and so raise the rate
of the single noise step described below. The bound at ``E = 1``
lets ``Q`` grow from the initial word by two normalisation steps at most, so
a run of samples with the same sign pair, which alone would grow ``Q``
without end, is skipped once ``E`` reaches 1.

The same samples leave ``D`` where it is. With ``z'Bz = 0`` the gain row
``b' = z'Q`` of a weak word is orthogonal to the motion ``phi``, which is
about ``A B z``. The step of step 7 then moves ``D`` along ``z'`` by about
``(A / 16) (I - D B) z z'``, which does not change ``D phi`` at all and, at
``A = 32``, takes entries of ``D`` to saturation (``D`` near ``2 z z'``). In
closed loop such a ``D`` can make a damped loop grow within a few turns, and
once the bunch pins the ADC the later samples cannot repair it. The test of
step 7 compares ``|b'phi|`` with ``|b|_1 |phi|_max``, which it reaches only
where ``b`` and ``phi`` are parallel, and keeps ``D`` where the ratio is below
1/4. ``Q`` still takes the sample, so the next sample with other signs meets a
word that holds both and takes its step. A sample whose motion follows the
probe, as for ``B`` near ``I``, passes the test and is used at once. Because
the kept ``D`` stands for the start value in the samples that ``Q`` took,
the data outweigh it only as further updates add up, and identification from
the initial word takes more updates than with the step taken (section
6.10).

The step of a first sample grows as ``1/|alpha|``, and an ``alpha`` between
about ``-lambda`` and ``lambda/4`` can take ``D`` to saturation while ``b``
lies at a ratio above 1/4 to ``phi``, or grow ``Q`` so far that the next
step does. A negative ``alpha`` of larger magnitude overshoots the sample,
leaving the error ``e / alpha`` of the other sign, and moves ``D`` along
``z'`` by more than ``e / (z'phi)``. That does most harm where ``b`` lies
far from ``phi`` and one plane shows only noise. An update of the initial
word with ``alpha`` below ``lambda/4`` (``den < l >>> 2``, either sign) that
the bound lets through is therefore deferred in two cases:

* its motion reaches ``F`` in both planes and it would grow ``Q`` (the
  normalisation shifts right)
* its motion misses ``F`` in a plane, ``den`` is negative and
  ``2 |g| < (|b_h| + |b_v|) max(|phi_h|, |phi_v|)``, whatever ``Q`` does

``D`` is kept, and the word is written back as the initial word with ``M21``
raised by one, so that the count stays in the word. Where the response has a
sign pair with a larger ``alpha``, as ``[0 1.5; -0.6 0]`` (``z'Bz`` = +0.9 or
-0.9, ``alpha`` 2.8 or -0.8), a sample of that pair almost always comes
within the next 15 and is taken first. A sample of the negative pair whose
noise carries the vertical motion below ``F`` can have ``alpha`` of -1.6 to
-1.9, which does not grow ``Q``, and its step would take ``D`` from ``I`` to
``[-1843 2047; 887 136]``. Where no sign pair has a larger ``alpha``, as
``[-0.25 0.5; -0.5 -0.25]`` at ``A = 64`` (``alpha`` near -1), the 16th such
sample takes its step, about 128 turns after the first. A negative
``alpha`` whose motion follows the probe, as for ``-I`` (``alpha`` near -3,
ratio near 1), is taken at once, because the responses with a negative
determinant need it, and so is one that meets ``F`` in both planes and does
not grow ``Q``.

In release 1.0 a slot that has had no bunch since the initialisation sees
``phi = 0``, and each update moves ``D`` by the probe until the first right
shift of the normalisation meets the bound. ``D`` runs to saturation and
converges once a bunch arrives. With ``MOTION_FLOOR`` = 0 the weak-word rule
writes such updates until the bound at ``E = 1`` (about 2,100 updates, so
all 1,000 of the review case of section 6.10), and ``D`` saturates in the
same way.

In release 1.1 the motion floor skips these updates, because an empty bucket
reads 0 or ADC noise well below ``F``. ``F`` is registered in the cycle
before the update's stage 0 cycle, from ``FLOOR`` and ``A`` of that cycle,
so a ``MOTION_FLOOR`` write acts on the updates whose stage 0 cycle comes
two core cycles or more after the register changes. The write does not
start the restart guard again. The test adds 13 flip-flops to the engine
(``F``, and the result carried to the stage in which the flag is tested,
off the paths of the arithmetic) and 24 to the register file (``FLOOR`` and
``SKIP_MOTION``).

``F`` must lie above the motion noise of an empty bucket and below the
probe's response, about ``A |B|``. Holding it to ``A/2`` keeps it below the
response for the responses of the convergence table, so every case that
converges with the floor off also converges at the reset value for
``A`` = 8 to 32. With ``MOTION_FLOOR`` above ``A/2`` and no such hold the
floor would select updates by the probe response and bias ``D`` (0.10 from
``B^-1`` with ``A`` = 16 and ``F`` = 16). The figures below come from the
review cases of section 6.9 run at other noise levels, with ``A = 32``.

=====================  ==========================  ===============================
ADC noise, LSB rms     Updates passing ``F = 16``  Mean time to the first, a slot
=====================  ==========================  ===============================
2.0                    9.9e-8 an update            314 s
2.5                    2.5e-5 an update            1.25 s
3.0                    5.4e-4 an update            58 ms
=====================  ==========================  ===============================

The floor lowers the rate but does not change the weak initial prior. The
first noise sample that passes it in a slot that has never had a bunch is
written where the alpha test and the bound pass it, and then moves ``D`` by
about 1024, with one entry at saturation (model test
``test_single_noise_pass_bounded``, a strict expected failure). The weak-word
rule does not raise this rate, because it needs ``F`` in both planes: about
7e-8 an update at 3 LSB rms against 5.4e-4 in either plane. Over 80,000
empty turns at 3 and 3.5 LSB rms, with seeds 1 to 4, every update is skipped
or written exactly as without the rule. The
floor therefore holds an empty slot only where the ADC noise in the LSBs of
``x`` (after the gain) stays near 2 LSB rms or below. A slot whose motion
pins the ADC in both planes also has ``phi`` near 0, so its updates are
skipped while ``D`` keeps the motion out of range.

6.7 Gating and draining
-----------------------

The RLS region, with its covariance banks, runs while ``CTRL.ADAPT_EN`` is
set, during initialisation, and until its pipeline and matrix port registers
have drained after ``ADAPT_EN`` is cleared. Its last clock edge, at which
``STATUS.RLS_ACTIVE`` falls, is the 35th core_clk edge after the edge that
ends the last stage-0 cycle starting an update, skipped or not. That is two
edges after the update is counted on ``update_done`` or ``update_skip``, and,
while the phase advances, 35 or 36 edges after the edge at which
``CTRL.ADAPT_EN`` clears. Where the last probe mark drains later, as with the
phase standing at an odd value, the last edge is the 6th after the edge that
ends the mark's stage-0 cycle. The region starts no update and marks no probe
while ``ADAPT_EN`` is clear, and the LFSR holds.

6.8 Matrix writes
-----------------

Each new ``D`` is written through lane ``b``'s ``mtx_`` port. The write
reaches the matrix macro's port A at a fixed latency after the observation,
below one turn, so its address never equals the address being read at port B.
The top raises ``mtx_we`` 32 cycles after the lane's ``obs_`` register, and
the lane's port register passes the write to the macro one cycle later.
The lane also drops any ``mtx_`` write whose address equals the read address
of that cycle. A deferred update (section 6.6) raises no ``mtx_we``, since
its ``D`` is unchanged. It still loads the slot into the lane's ``mtx_addr``
register at edge 40, from which the write-back of its word takes the bank
address, and the tests of history valid below apply to it as to any other.

``Q`` and ``D`` of an update are written together or not at all. Edges here
are those of the update's own sample (section 3.3): its observation is in
the ``obs_`` register at edge 8, ``mtx_we`` rises at edge 40 and the lane
writes the macro at edge 42. The top tests the history valid of the lane
twice, in its merge register of ``sts_hist_valid`` (section 5.2), which in
the cycle before edge ``e`` holds the bit of the sample ``e - 11`` slots
after the update's. It raises ``mtx_we`` only if the bit is set in the
cycle before edge 40. The lane drops that write if a realigning sample
enters at edge 41 or earlier (section 4.2). The bit in the cycle before
edge 43 is clear exactly when such a sample has entered, because the update
started with history valid and no datapath stop can come between (below).
The top therefore decides the write-back of ``Q`` and the count of the
update at edge 43, and the bank takes ``Q`` at edge 44. An update that is
not skipped for the restart guard or a low ``obs_valid`` is counted in
``SKIP_VALID`` if either test fails, whatever its later causes (section
6.6), and is written and counted in ``UPDATES`` only if both pass and no
other cause skips it. A realigning sample that enters at edge 39, 40 or 41
thus leaves ``mtx_we`` raised and the write dropped by the lane, ``Q``
unwritten and the update counted in ``SKIP_VALID``. One that enters at edge
42 or later does not change the outcome of the update.

No other case drops a write that the top has made. The read at port B in
the cycle of the write belongs to the sample 36 slots later, in the same
slot numbering unless a realignment has already dropped the write. The RLS
keeps ``cfg_run`` set until every update in flight has been decided
(section 9.2), so a datapath stop never clears history valid ahead of a
decision. A core reset can cut an update between its two writes, but the
initialisation that follows writes every ``Q`` and ``D`` again (section 7).

6.9 Identification in closed loop
---------------------------------

The reference model runs one slot in a closed-loop beam model and reports
how ``D`` converges. Each plane follows the one-turn recursion
``x(n+1) = 2 r cos(mu) x(n) - r^2 x(n-1) + G1 (Bc u)(n) + G2 (Bc u)(n-1)
+ v(n)``, with tunes 0.05 and 0.075, kicker phase advances of 2 pi/3 and
7 pi/12 from the pickup, radiation damping ``r = 0.999`` per turn and Gaussian
motion noise ``v`` of 2 LSB rms per turn. ``Bc`` is chosen so that the
response of ``phi`` to a kick is exactly ``B``.

The probe is ``A = 32`` once every eight turns with ``K = 10``, and the slot is
slot 4 of lane 0, whose first probe falls in the first turn with valid
history. The probe-to-motion ratio is ``A`` over the rms of ``phi`` once
settled, 1.7 to 2.1 in every run that converges. The review's taps
``T(0) = T(1) = -0.5 I`` and the sets ``-0.3/-0.3`` and ``-0.5/-0.25`` all damp
the loop at ``D = B^-1``.

6.10 Convergence
----------------

The model's convergence table (``model/convergence.py --seeds 1 2 3 4``),
with the weak-word rules of sections 6.5 and 6.6 and ``MOTION_FLOOR`` at its
reset value of 16, is reproduced below. Each row runs 24,000 turns with
noise seed 1. ``Turns to 5%`` is the turn from which every entry of
``D B - I`` stays within 0.05, ``Final`` is the largest entry at the end, and
``Start`` says whether the loop with the start ``D`` damps or grows.
``Skips a/b`` counts the alpha and bound skips, and ``Seeds`` the noise seeds
of 1 to 4 that converge.

=================  =========  ==========  ======  ==  ===========  ======  ======  =========  =======
Response B         Start D    Taps        A/rms   K   Turns to 5%  Final   Start   Skips a/b  Seeds
=================  =========  ==========  ======  ==  ===========  ======  ======  =========  =======
coupled            0          -0.5/-0.5     1.74  10          196   0.009  damped  0/0        4 of 4
coupled            0          -0.3/-0.3     2.06  10          348   0.012  damped  0/0        4 of 4
coupled            0          -0.5/-0.25    2.08  10           60   0.011  damped  0/0        4 of 4
coupled            I          -0.5/-0.5     1.74  10          540   0.007  damped  0/0        4 of 4
coupled            I          -0.3/-0.3     2.07  10          108   0.013  damped  0/0        4 of 4
coupled            I          -0.5/-0.25    2.08  10           92   0.008  damped  0/0        4 of 4
coupled            saturated  -0.5/-0.5     0.03  10           --   2.678  grows   6/38       2 of 4
coupled            saturated  -0.3/-0.3     2.07  10          396   0.008  grows   0/0        4 of 4
coupled            saturated  -0.5/-0.25    2.08  10          452   0.013  grows   0/0        4 of 4
coupled, det < 0   0          -0.5/-0.5     1.78  10          300   0.009  damped  0/0        4 of 4
coupled, det < 0   0          -0.3/-0.3     2.11  10           92   0.009  damped  0/0        4 of 4
coupled, det < 0   0          -0.5/-0.25    2.13  10           52   0.013  damped  0/0        4 of 4
coupled, det < 0   I          -0.5/-0.5     1.78  10         1860   0.016  grows   0/0        3 of 4
coupled, det < 0   I          -0.3/-0.3     2.11  10           68   0.013  grows   0/0        4 of 4
coupled, det < 0   I          -0.5/-0.25    2.13  10          236   0.011  grows   0/1        4 of 4
coupled, det < 0   saturated  -0.5/-0.5     1.79  10         1444   0.014  damped  0/0        2 of 4
coupled, det < 0   saturated  -0.3/-0.3     2.11  10          532   0.012  grows   0/0        4 of 4
coupled, det < 0   saturated  -0.5/-0.25    2.13  10          452   0.012  damped  0/0        4 of 4
diag(1, -1)        0          -0.5/-0.5     1.71  10          340   0.012  damped  0/0        4 of 4
diag(1, -1)        0          -0.3/-0.3     2.03  10          204   0.009  damped  0/0        4 of 4
diag(1, -1)        0          -0.5/-0.25    2.05  10          212   0.013  damped  0/0        4 of 4
diag(1, -1)        I          -0.5/-0.5     1.72  10         1948   0.013  grows   0/0        4 of 4
diag(1, -1)        I          -0.3/-0.3     2.03  10         1516   0.006  grows   0/2        4 of 4
diag(1, -1)        I          -0.5/-0.25    0.03  10           --   1.669  grows   4/20       2 of 4
diag(1, -1)        saturated  -0.5/-0.5     0.03  10           --   2.414  grows   8/131      1 of 4
diag(1, -1)        saturated  -0.3/-0.3     2.03  10          108   0.006  grows   0/0        3 of 4
diag(1, -1)        saturated  -0.5/-0.25    0.03  10           --   0.878  grows   5/12       0 of 4
-I                 0          -0.5/-0.5     1.71  10          628   0.007  damped  0/0        4 of 4
-I                 0          -0.3/-0.3     2.02  10           84   0.003  damped  0/0        4 of 4
-I                 0          -0.5/-0.25    2.04  10           44   0.009  damped  0/0        4 of 4
-I                 I          -0.5/-0.5     0.03  10           --   2.212  grows   3/56       2 of 4
-I                 I          -0.3/-0.3     2.02  10          220   0.007  grows   0/0        4 of 4
-I                 I          -0.5/-0.25    2.04  10          148   0.014  grows   1/0        4 of 4
-I                 saturated  -0.5/-0.5     0.03  10           --   1.653  grows   3/27       1 of 4
-I                 saturated  -0.3/-0.3     2.02  10          700   0.008  grows   0/2        3 of 4
-I                 saturated  -0.5/-0.25    2.04  10         1604   0.016  grows   0/1        3 of 4
=================  =========  ==========  ======  ==  ===========  ======  ======  =========  =======

Every case whose start damps the loop converges with seed 1, and 30 of the
36 cases converge within 16,000 turns. Over the four seeds 122 of the 144
runs converge, and over seeds 1 to 20 646 of the 720 (567 in release 1.1,
with no case below its release 1.1 count). Of the 17 damped starts, 16
converge with every seed, and ``coupled, det < 0``, saturated, ``-0.5/-0.5``
with two. Starts that invert a plane or over-drive the loop make it grow by
1.2 to 3.5 per turn, and the motion reaches the ADC's full scale within a few
turns, before the probe can identify anything. Thirteen of these 19 cases
converge all the same. The model keeps each case that does not converge
within 16,000 turns as an expected failure with its figures. Among them,
``diag(1, -1)``, ``I``, ``-0.5/-0.25`` meets three samples in a row whose
gain row is nearly orthogonal to the motion, keeps ``D = I`` while the
vertical plane grows, and never recovers with seeds 1 and 2.

The same rules are run over every slot of the engine's schedule, with the
LFSR stepped in every valid cycle as in the engine (section 6.3), in
``model/test_initial_word.py``. Each bunch follows
``x(n+1) = d x(n) + B u(n) + v(n)`` in each plane, with ``u`` the applied
kick, ``A = 32``, ``K = 10`` and ``x(0) = 0``. The results over all 1,984
slots are given in the following table. ``Last slot within 5%`` is the
largest over the slots of ``Turns to 5%``, and the noise draws differ in the
seed offset of every bunch.

=============================  =====  ===========  =====  =====  ==========  ==============  ============
Response B                     d      Taps T(0)    Noise  Draws  Beyond ADC  Last slot       Outside 5%
                                                   (rms)         range       within 5%       at 2,400
=============================  =====  ===========  =====  =====  ==========  ==============  ============
``[0 1; -1 0]``                0.6    ``-0.5 I``   2.0    9      0           2,547 to 3,033  2 to 8
``diag(1, -1)``                0.6    ``-0.3 I``   2.0    4      0           1,920 to 2,595  0 to 1
``[0 1.5; -0.6 0]``            0.6    ``-0.5 I``   2.0    32     0           998 to 2,140    0 or 1
By lane pair (below)           0.995  0            1.5    4      0           1,858 to 1,938  0 or 1
``[-0.25 0.5; -0.5 -0.25]``    0.995  0            1.5    4      0           579 to 666      0
=============================  =====  ===========  =====  =====  ==========  ==============  ============

In the lane-pair row lanes 0 and 1 have ``B = diag(1, -1)`` and lanes 2 and
3 ``B = [0 1; -1 0]``, and the taps are 0, so the probe alone moves the
bunch. The last row runs at ``A = 64``, which that response needs
(section 6.6); at ``A = 32`` its slots mostly keep the initial word. Every
closed-loop start (``D = I``) damps its loop, and so does ``D = B^-1``. The
last slot column gives the draws in which every slot comes within 5%. With
``[0 1.5; -0.6 0]`` one draw of 32 leaves one slot at 1.44 from ``B^-1``,
with its bunch in range. Its first sample, with ``alpha`` of 0.31 and both
planes above ``F``, is taken at the weak word's ``lambda/2`` and grows ``Q``
to ``E = 1`` with ``D`` kept, and the next sample, with ``alpha`` of -2.87
from that word, takes ``D`` to saturation. In one draw of the lane-pair row
one slot ends at 0.053. With ``[0 1.5; -0.75 0]`` and the same loop, 3, 2, 1
and 0 bunches of the 1,984 leave the range in four draws. In the draws of
the table the slowest slot takes about 240 updates from the initial word in
open loop and up to 380 in closed loop, because a kept ``D`` stands for the
start value in the samples that ``Q`` took (section 6.6).

The further cases of the model (``model/review_cases.py``) give the results
below.

=======================================  ======================================================
Case                                     Result
=======================================  ======================================================
Kicks pinned at ``KICK_LIMIT`` = 64      0.67% of feedback kicks limited, largest applied kick
                                         51, within 5% after 524 turns
Beam lost in turns 8,000 to 12,000       All 500 updates skipped below the floor, D unchanged,
                                         within 5% 4 turns after the beam returns
Vertical plane dead in turns 8,000 to    438 updates skipped at the bound and 20 below the
12,000                                   floor, D moves by 78 LSB at most, within 5% 2,828
                                         turns after the plane returns
Slot empty from reset to turn 8,000      All 1,000 updates skipped below the floor, D stays I,
                                         within 5% 452 turns after the bunch arrives
Slot empty from reset to turn 8,000,     All 1,000 updates skipped below the floor, D stays I,
ADC noise of 2 LSB rms in each plane     within 5% 220 turns after the bunch arrives
``PROBE`` = 0, feedback off, guard       No update written
after a ``PROBE`` write
=======================================  ======================================================

7 Initialisation
================

After the core reset ends, each lane writes the identity matrix to all 512
words of its slot matrix, and the RLS writes the initial covariance word to all
512 words of each bank, one word per cycle. ``sts_init_done`` and
``STATUS.INIT_DONE`` rise when both have ended. Lanes ignore ``smp_turn``
until then, and the switch stays open.

8 Resets
========

8.1 Reset domains
-----------------

The block has two resets, one for each clock domain. Each is asserted
asynchronously and released through a two-stage ``sync_reset`` in its own
domain, as listed below. In ``scan_shift`` the synchronizers are bypassed and
each reset comes straight from its pin.

==============  ===========  ==============================================
Reset           Domain       Released through
==============  ===========  ==============================================
``core_rst_n``  core_clk     ``u_clock/u_core_reset`` in the top (2 edges),
                             then ``u_reset`` in each lane (2 more edges)
``presetn``     pclk         ``u_clock/u_apb_reset`` (2 pclk edges)
==============  ===========  ==============================================

The APB slave keeps a copy of the core reset state, taken from the top's
synchronized core reset through a two-stage ``sync_bit`` on pclk. Only this
copy decides whether a core-register access is answered with ``pslverr``, so
the asynchronous core reset never reaches ``pready`` or ``pslverr`` as data.
The copy shows an asserted core reset at most 3 pclk edges after
``core_rst_n`` falls, and a released one 2 to 3 pclk edges after the top's
synchronized reset rises.

8.2 Effect of each reset
------------------------

A reset of one domain leaves the other domain running. The state that each
reset sets is listed below.

==========================================  ============================  ==========
State                                       ``core_rst_n``                ``presetn``
==========================================  ============================  ==========
APB registers of the core domain            reset values, given in the    kept
                                            interface description
Active taps, commit pending                 0, none                       kept
Lane alignment, history valid count         unaligned, 0                  kept
Slot matrices, covariance banks             rewritten by the              kept
                                            initialisation (section 7)
History macros                              not cleared                   kept
ADC bank, kick registers, DAC bank          0                             kept
Regional clock gates                        held open                     kept
APB slave and its request                   core accesses answered with   idle,
                                            ``pslverr`` (section 8.5)     request 0
==========================================  ============================  ==========

The history macros need no clearing, because a sample is valid only after
its slot's word has been rewritten three times by the running datapath
(section 4.3). A core reset alone therefore stops the kicks until
initialisation has ended and history is valid again. An APB reset alone
never changes a register or a kick.

8.3 Minimum lengths
-------------------

The core reset must reach the APB slave's copy and clear a request in flight
before the core side leaves reset. The copy shows the reset at most 3 pclk
edges after ``core_rst_n`` falls, and the request is withdrawn at the 4th
edge, 80 ns after the assertion. The core's request synchronizer leaves
reset 2 core_clk edges after the release and samples at the next, so the
request is first seen 15.7 ns after the release. ``core_rst_n`` therefore
needs 80 - 15.7 = 64.3 ns, which is 8.2 core_clk or 3.2 pclk cycles. No
pipeline needs clearing by the reset, because the valid bits are reset and the
gates stay open through the initialisation that follows.

The APB reset clears registers of the slave asynchronously. A core access cut
off by it may already have reached the core, which then finishes it and drops
its acknowledge within 5 core_clk cycles (39.3 ns) of the request falling.
The slave first samples the acknowledge 3 pclk edges after the release, so
any length is safe while core_clk runs. The specified minimum also ends that
handshake inside the reset.

The minimum lengths below are about twice these needs or more. Both
resets can be asserted and released in any order, each at its own minimum.

==============  =============  =============  ====================================
Reset           core_clk       pclk           Binding need
==============  =============  =============  ====================================
``core_rst_n``  16 cycles      6.3 cycles     withdraw an APB request, 64.3 ns
``presetn``     12.7 cycles    5 cycles       close a cut-off handshake, 39.3 ns
==============  =============  =============  ====================================

The core reset is specified in core_clk cycles (125.8 ns) and the APB reset in
pclk cycles (100 ns). The other column gives the same time in the other clock.

These minimums, and the wait states of the interface description, section
4.1, hold while the pclk period lies between 2 and 3 core_clk periods, with
neither clock faster than signed off (section 10.1). With core_clk at
127.15 MHz, pclk can therefore run from 42.4 MHz to 50 MHz, and with pclk at
50 MHz, core_clk from 100 MHz to 127.15 MHz. The acknowledge of a core access
rises more than 3 and at most 6 core_clk periods after the request. A pclk
period of at most 3 core_clk periods keeps it from reaching the first pclk
edge after the request, which sets the least wait. One of at least 2 core_clk
periods lets the third edge take it, or the fourth where the synchronizer
resolves late, which sets the most. It also keeps the fall of the
acknowledge, at most 4 core_clk periods after the request falls, within 2
pclk periods, which bounds the wait of an access right after another. In
this range the core reset needs at most 4 x 3 - 2 = 10 core_clk cycles, and
the 5 pclk cycles of the APB reset are at least 10 core_clk cycles, twice the
5 that end a cut-off handshake. A slower pclk needs ``core_rst_n`` for at
least 4 pclk cycles as well, and a core access can then take one wait state
fewer.

core_clk must run during both resets and for the release. A core-register
access while core_clk is stopped and the core is not in reset is never
answered.

8.4 Release and initialisation
------------------------------

The table below counts core_clk edges from the rise of ``core_rst_n``. Each
synchronizer can add one edge when the release meets a clock edge.

===============================================  ================
Event                                            core_clk edge
===============================================  ================
Top leaves reset                                 2
Lanes leave reset                                4
RLS initialisation ends (512 words)              515
Lane initialisation ends, ``sts_init_done``      517
``STATUS.INIT_DONE``                             518
===============================================  ================

The APB slave's copy of the core reset state follows the top 2 to 3 pclk
edges later, and core-register accesses end with ``pslverr`` until then.
After an APB reset, ID and unmapped offsets are answered from the 3rd pclk
edge after ``presetn`` rises. Core-register accesses are held in wait states
for 2 more edges, while the slave's copy of the core reset state refills,
and are then carried out. The first marker after ``INIT_DONE`` aligns the
lanes, and kicks are applied three full turns later (section 4.3).

8.5 Ports during reset
----------------------

No port accepts a transfer while the logic behind it is in reset. The
behaviour of each port is as follows.

========================  ============================================  ==============
Port                      During and just after ``core_rst_n``          During
                                                                        ``presetn``
========================  ============================================  ==============
APB, ID                   answered                                      not answered
APB, core registers       ``pslverr`` with no wait state while the      not answered
                          slave's copy shows the reset
``adc_data``              bank held at 0                                unaffected
``adc_turn``              register held at 0, markers ignored until     unaffected
                          initialisation has ended
``dac_data``              0 until the switch closes                     unaffected
``dac_clk``               runs with core_clk                            unaffected
Lane ``cfg_``             top port registers at reset, no write until   unaffected
                          an APB access reaches a running core
Lane ``mtx_``             no write, and writes are dropped while the    unaffected
                          lane is unaligned
========================  ============================================  ==============

A lane leaves reset 2 edges after the top, which is sooner than any
configuration write can follow, because that write must first pass the APB
slave's copy of the core reset state.

9 Mode changes
==============

9.1 Normal operation
--------------------

Feedback and adaptation are switched by ``CTRL.FB_EN`` and
``CTRL.ADAPT_EN``. A CTRL write takes effect in the core register at the
access cycle of the handshake. ``cfg_run`` follows one edge later, and the
lane datapaths start or stop 2 edges after that, through the lane port
register and the gate's enable register. The ADC data bank follows
``cfg_run`` one edge later. The effect of each change is listed below.

========================  ===========================================================
Change                    Effect
========================  ===========================================================
Feedback on, running      The switch closes for the next sample at edge 11, provided
                          all four lanes report history valid. This applies while
                          ``ADAPT_EN`` keeps the datapaths running.
Feedback on, from idle    The datapaths start, and the valid count restarts at 0.
                          Kicks are applied from the first slot 0 that finds the
                          count at 4, three full turns after the first slot 0.
Feedback off              The switch opens at once, and the applied kick is 0 from
                          the next edge 11. Probe writes from then carry a clear
                          ``FLAG``, so those slots are skipped at their next update.
                          With ``ADAPT_EN`` clear, the datapaths stop once the RLS
                          has drained, and history valid is cleared.
Adaptation frozen         One more update or probe mark can start, in the cycle
                          after the access cycle, and none after it. Updates in
                          flight complete and are written unless skipped.
                          The RLS region stops once drained, ``D`` and ``Q`` are
                          held, and the LFSR holds.
Adaptation resumed        The RLS region starts one edge later with its turn count
                          where it stopped. Probes are applied at once, and updates
                          are suppressed for the 496-cycle restart guard.
Tap commit                Copied at the next slot 0 entering the edge-4 register,
                          or at once while unaligned or stopped (section 4.4).
FORGET write              Used by every update that starts after it.
PROBE write               Used by every probe and update from the next cycle. The
                          restart guard starts again (section 6.6).
MOTION_FLOOR write        Release 1.1. Used by every update that starts after it.
                          The restart guard does not start again.
KICK_LIMIT write          Both limits change together at the next edge 11.
GAIN write                Not shadowed. ``GAIN_H`` reaches the lane one edge before
                          ``GAIN_V``.
========================  ===========================================================

9.2 Datapath stop and restart
-----------------------------

The datapath region of a lane stops when ``cfg_run`` falls after
initialisation. Every sample in flight then loses its SRAM accesses and its
valid bit, and the valid count is held at 0. The slot counter and marker
check run on, so the lane keeps its alignment. When the region restarts, the
count starts again from the next slot 0, and history is valid again after
three full turns. The RLS keeps ``cfg_run`` set until its matrix writes have
reached the lanes and its last write-back has been decided, so no write is
lost by a stop.

9.3 Turn marker faults
----------------------

A marker that is early, late or missing is handled by the rules of section
4.2, and each case pulses ``sts_marker_err``, which sets the lane's sticky
``STATUS.MARKER_ERR`` bit. The effects are listed below.

=================  ===========================================================
Case               Effect
=================  ===========================================================
Missing            One pulse. The counter keeps its place and history stays
                   valid.
Early              One pulse. The lane realigns, history valid is cleared at
                   once, history writes in flight are cancelled and ``mtx_``
                   writes reaching the macro from the edge after the
                   realigning sample enters are dropped until history is
                   valid again (section 4.2).
Late               Two pulses, one at slot 0 and one at the marker, where the
                   lane realigns as for an early marker.
=================  ===========================================================

After a realignment the switch stays open until all four lanes report
history valid, three full turns later. An RLS update whose lane realigns
with the realigning sample entering at edge 41 or earlier, edges counted
for the update's own sample, writes neither ``Q`` nor ``D`` and is counted
in ``SKIP_VALID``, unless it is in the restart guard. A realigning sample
at edge 42 or later leaves the update as it would be without it (section
6.8).

10 Clocks
=========

10.1 Clocks and modes
---------------------

The clocks are named as below in every constraint file and limit. The
period is the signed-off one and the shortest allowed. A clock can run slower,
up to the longest period listed, the range in which the reset minimums and the
APB wait states hold (section 8.3).

==========  ==========================================  ========  ======================  ==========
Clock       Source                                      Period    Longest period          Mode
==========  ==========================================  ========  ======================  ==========
core_clk    port ``core_clk``, southwest corner         7.864 ns  half the pclk period    func
                                                                  (10.0 ns)
dac_clk     generated on port ``dac_clk``, core_clk     7.864 ns  as core_clk             func
            divided by 1
pclk        port ``pclk``, asynchronous to core_clk     20.0 ns   3 core_clk periods      func
                                                                  (23.6 ns)
scan_clk    port ``core_clk`` at 25 MHz                 40.0 ns   --                      scan_shift
==========  ==========================================  ========  ======================  ==========

The block has two modes. In ``func``, ``test_mode`` and ``scan_en`` are 0.
In ``scan_shift`` both are 1, and the clock mux ``u_clock/u_apb_clock_mux``
moves the pclk domain onto core_clk, so every scan flop shifts on scan_clk.
The test enable of every clock gate is ``scan_en``.

10.2 Clock regions
------------------

Each gated region has a final driver with a ``clock_gate`` (sg13g2_slgcp_1)
at its entry. Every enable register is clocked from the ordinary balanced
leaves, placed beside its gate, and reset to 1, so every gate is open during
a core reset and through the initialisation. Synthesis builds such a
register as a flop and an inverter. Once the tree builder has placed the
gate, the layout puts the register and the cells between it and the gate in
a row beside the gate and locks them there, within 30 um of the gate, origin
to origin. The regions are listed below.

===================================  ======================  ================  ===================================
Region                               Gate                    Enable register   Clocked while
===================================  ======================  ================  ===================================
Lane datapath (each lane)            ``u_laneN/u_gate``      ``run``           ``cfg_run`` is set at the lane port
                                                                               or the lane initialises
ADC data bank (96 registers)         ``u_clock/u_adc_gate``  ``adc_clock_on``  ``cfg_run`` is set or any lane
                                                                               initialises
RLS engine and covariance banks      ``u_clock/u_rls_gate``  ``rls_clock_on``  ``ADAPT_EN`` is set, the RLS
                                                                               initialises or has work in flight
Lane control region (each lane)      none                    --                always
Kick merge, DAC bank, ``dac_clk``    none                    --                always
Register file and CDC, ``adc_turn``  none                    --                always
APB slave                            none (clock mux)        --                always
===================================  ======================  ================  ===================================

The lane datapath contains the input arithmetic, the history, FIR and
decoupling pipelines. Its enable register ``run`` lies in the lane's control
region beside the gate. ``adc_clock_on`` and ``rls_clock_on`` lie in
``u_clock``.

The lane control region holds the slot counter, the marker check, the gain
and tap registers, the registers of every lane port and the SRAM clock pins.
Configuration writes and tap commits therefore reach a lane whatever its
datapath is doing. ``STATUS.RLS_ACTIVE`` shows ``rls_clock_on``.

10.3 Clock trunk
----------------

The core clock enters at the southwest corner. A root driver sends it along
the west margin to the band and along the band to the die centre, which is
the centre of the load. From there a balanced tree of matched arms feeds the
four lane clock pins, which lie close around the centre, and the final
drivers of the top regions. The port wire, the trunk, the arms and every
tree net above the leaf buffers in the top's area use double-width,
double-spacing wires on Metal5 and TopMetal1. The leaf nets and the
forwarded ``dac_clk`` wire use the default rule on the signal layers. Inside
a lane the clock runs from its pin to the centre of the lane's load and then
through a balanced tree. The top regions are balanced to the lane's internal
latency.

The global router keeps no layer range on a clock net that reaches
registers, so the routing stage moves the guides of these nets to Metal5
and TopMetal1 before detailed routing, and keeps the lower layers only in
the gcells of their pins. At least 90% of their wire must lie on Metal5 and
TopMetal1. Signal wires of the top stop at TopMetal1, and TopMetal2 holds
the grid alone.

The insertion delay is planned as follows, against the targets at the slow
corner.

==========================================  ==========  ==========
Quantity                                    Plan        Target
==========================================  ==========  ==========
Root driver and trunk to the centre         1.3 ns      --
Centre tree to lane pins and top drivers    0.4 ns      --
Lane trunk and tree                         2.0 ns      --
Final driver with gate                      0.2 ns      --
Insertion delay to any register             3.9 ns      5.1 ns
Skew across lanes and top                   0.3 ns      0.8 ns
Spread of the four lane clock pins          0.1 ns      0.25 ns
==========================================  ==========  ==========

The 1.2 ns between plan and target is the margin for the trunk's length
across the die. The tap latencies of the ADC bank, the DAC bank and the
``dac_clk`` pin are part of the hand-off.

10.4 Gate enable paths
----------------------

A gate sits near its region's entry, at about 2 ns, while its enable register
is clocked from a balanced leaf at about 3.7 ns. The enable path therefore
loses 1.7 ns of the period, and its budget at the slow corner is derived
below.

===============================================  =========
Term                                             ns
===============================================  =========
Period                                           7.864
Gate clock arrival, next edge                    + 2.0
Enable register clock arrival                    - 3.7
Setup uncertainty                                - 0.24
Derate, 5% of 3.7 late and 2.0 early             - 0.29
Gate setup (sg13g2_slgcp_1, slow Liberty)        - 0.3
Left for clock-to-output, logic and wire         5.3
===============================================  =========

In the RTL every enable register drives its gate directly, so the path is
a clock-to-output and one wire. Hold is met by the 1.7 ns by which the launch
trails the gate.

10.5 SRAM clock taps
--------------------

The SRAM read is the tightest path of the design. Its clock-to-output is
6.56 ns for the 512x32 two-port macro in the slow Liberty (6.36 ns for the
512x16 and 6.42 ns for the 512x64), and 6.89 ns after the 5% derate. The
SRAM clock pins are therefore taken from a tap up to 0.4 ns ahead of their
capture registers, which gives the budget below.

===============================================  =========
Term                                             ns
===============================================  =========
Period                                           7.864
SRAM clock tap ahead of the capture register     + 0.4
Setup uncertainty                                - 0.24
Clock-to-output, derated                         - 6.89
Left for the wire and the capture setup          1.13
===============================================  =========

Without the tap only 0.73 ns would remain. The input side can afford the
early clock, because address setup is negative and WEN and MEN need at most
0.54 ns, which leaves 6.68 ns for their paths. DIN and BM need up to 0.42 ns
of hold at the fast corner and about 0.9 ns at the slow corner, where hold is
also checked, so their paths get hold buffers.

11 Floorplan
============

11.1 Outline
------------

The die is a rectangle of width to height 1.25:1 within 7 mm2. Utilization is
taken as standard-cell area over the core area less the macros and their
halos, and the outline is set for 62%. With ``N`` cells of about 14 um2 each,
including scan flops, the die area is

``A = N * 14 um2 / 0.62 + 3.12 mm2 (macros) + 0.81 mm2 (halos) + 0.26 mm2
(margins and lane channel)``

which is 22.6 um2 per cell over a fixed 4.19 mm2. The outline therefore stays
within 7 mm2 up to about 124,000 cells. ``FIR_TAPS`` is set to the value in
2 to 4 that comes nearest 136,000 placed cells within that limit. The plan's
estimates and the layouts are compared below. The placed figures come from
the FIR_TAPS sizing run and the routed ones from the lane and top routing
runs, each recorded in ``runs/``.

===========================  ======================  =====================  ======================
Figure                       Estimate                FIR_TAPS = 4, placed   FIR_TAPS = 3, routed
===========================  ======================  =====================  ======================
Cells per lane               30,000                  25,154                 21,346
Top cells                    16,000                  52,535                 53,976
Total cells                  136,000                 153,151                139,360
Die width x height (um)      3,012 x 2,410           3,031 x 2,427          2,946.72 x 2,358.72
Die area                     7.26 mm2                7.356 mm2              6.950 mm2
===========================  ======================  =====================  ======================

Four taps put the die 5% over 7 mm2, so ``FIR_TAPS`` is 3. At three taps the
placed total is 135,715 cells (lane 20,835, top 52,375). The top is over three
times its estimate, mostly the RLS pipeline, so the die cannot hold 62% in
every region within 7 mm2. The lane is sized for 62%, and the band takes
the rest at 63.3% of its own area (62.8% over the die when placed). The
probe engine of section 6 replaced the RLS after the RTL freeze inside the
same outline. Its top places 52,450 cells at 65.4% of the band's own area,
with the top synthesized at high effort and ``a`` rounded to 18 bits
before the covariance step (step 8 of section 6.5).

11.2 Macros
-----------

The design holds 24 kit SRAMs, whose sizes are the kit's LEF figures. Every
macro has its signal pins on one long edge.

==================================  ===============  =====  ==========
Macro                               Size (um)        Count  Area (mm2)
==================================  ===============  =====  ==========
RM_IHPSG13_2P_512x32_c2_bm_bist     685.5 x 219.8    12     1.808
RM_IHPSG13_2P_512x16_c2_bm_bist     402.6 x 219.8    8      0.708
RM_IHPSG13_1P_512x64_c2_bm_bist     784.5 x 191.3    4      0.600
Total                                                24     3.12
==================================  ===============  =====  ==========

Each lane holds three 512x32 and two 512x16 macros (0.63 mm2), and the top
holds the four 512x64 covariance banks (0.60 mm2). A 20 um halo lies on every
macro side that is not on a region edge.

11.3 Placement
--------------

The four lanes sit in the quadrants and the top band runs across the middle
of the die. Each lane has its port edge, in its own frame the north edge,
facing the band, with its port and clock pins at the east end of that edge.
The orientations below put all four pin fields at the centre of the band.

====  =========  ===========  =========================
Lane  Quadrant   Orientation  Pin field
====  =========  ===========  =========================
0     southwest  R0           north edge, east end
1     southeast  MY           north edge, west end
2     northwest  MX           south edge, east end
3     northeast  R180         south edge, west end
====  =========  ===========  =========================

The band holds the RLS, kick merge, control and APB logic in its centre,
opposite the four lane pin fields, the ADC port bank at its west end, and the
covariance banks in its west and east arms, two in each arm. The two banks of
an arm are stacked with their pin edges facing across a channel of at least
40 um, so the band is at least 2 x 191.3 + 40 = 423 um high. The channel
between the west and east lanes is at most 50 um wide and carries only wires,
the DAC bus going south and the APB bus coming north.

At 7 mm2 the die is 2,958 x 2,366 um. Each lane then has (2,958 - 50) / 2 =
1,454 um by (2,366 - 423) / 2 = 971 um, or 1.41 mm2. This holds a lane of
``FIR_TAPS`` = 3 (1.34 mm2 with its halos) but not one of 4 (1.47 mm2). At
1,454 um a lane cannot hold its three 512x32 and two 512x16 macros in two rows
with halos, so the lane floorplan places a third row or a stacked pair. Every
SRAM pin edge faces logic or a channel of at least 40 um, because narrower
channels between IHP SRAMs have failed global routing. Inside a lane the
history store lies nearest the input stage.

11.4 Layers and power grid
--------------------------

The routing layers and the power grid of each level are listed below.

==========  ===================  =============================================
Level       Signal layers        Power grid
==========  ===================  =============================================
Lane        Metal1 to Metal5     Metal1 rails, Metal5 stripes across the SRAMs
                                 joining their Metal4 supply pins, TopMetal1
                                 straps carrying the lane's supply pins
Top         Metal1 to TopMetal1  own grid in the band, TopMetal2 joining the
                                 lanes' TopMetal1 straps
Trunk       Metal5, TopMetal1    --
==========  ===================  =============================================

The trunk's two layers are those of the plan, which the layout does not
meet in full (section 10.3).

Static IR drop is limited to 3% per rail. Because the drops of the two levels
add along the path from the top's grid to a lane cell, 1.5% is given to the
lane and 1.5% to the top. Idle standard-cell power, with feedback off and
adaptation frozen, must stay within 15% of the sustained workload's, which the
regional gates provide.

12 Spare cells
==============

12.1 Plan
---------

Both levels carry spare cells, so that a later change of up to a few
hundred gates needs new metal masks only. They are added by the spare stage,
the last stage of each level's layout, on the routed and extracted
database. The spares take about
2% of each level's placed cells. They stand in clusters spread over every
part of the standard-cell area, and every cluster holds every kind. Their
kinds follow the cells that the release 1.1 ECO placed (453 gates, 37
flip-flops and 74 repair and clock buffers). One cluster holds the cells
below.

====================  =====  ============================================
Cell                  Count  Share of the release 1.1 ECO
====================  =====  ============================================
sg13g2_inv_1          2      inverters, 22% of its gates
sg13g2_a22oi_1        2      and-or-invert, 19%; with an inverter a mux
sg13g2_nand2_1        1      11% with ``nand2b``
sg13g2_nor2_1         1      7% with ``nor2b``
sg13g2_o21ai_1        1      8%
sg13g2_a21oi_1        1      9% with ``a21o``
sg13g2_xor2_1         1      5% with ``xnor2``
sg13g2_buf_2          1      42 fanout buffers and 6 clock leaf copies
sg13g2_dlygate4sd3_1  1      26 hold buffers
sg13g2_sdfrbpq_1      1      8% of its cells were flip-flops
====================  =====  ============================================

The twelve spares have 29 inputs, which four ``sg13g2_tielo`` cells hold
low, each within the kit's fanout limit of 8. Every spare and tie cell is
named ``spare_NN_KIND_I`` or ``spare_NN_tie_I``, where NN is the cluster,
and is set ``dont_touch``. Outputs are left open.

The top adds three larger sets beside the RLS engine, sized to carry the
fix of review case E1 that the sizing trial found (section 12.5). The
counts of both levels are listed below, from the spare stages of the
release 1.7 layout (record of the release 1.7 run). The lane's layout is
that of release 1.3. Logic cells are the standard cells other than fillers.

==========================  ===========  ===========
Figure                      tfb_lane     tfb_top
==========================  ===========  ===========
Logic cells before          21,157       57,406
Clusters of twelve          35           96
Spares in clusters          420          1,152
Spares beside the RLS       --           226
Spares in all               420 (2.0%)   1,378 (2.4%)
Tie cells                   140          468
Utilization before          63.88%       69.83%
Utilization after           65.53%       71.55%
Largest distance            180.2 um     167.1 um
==========================  ===========  ===========

Utilization is standard-cell area over the core less the macros and their
halos, as in section 11.1. The figure after the stage includes the buffers
of section 13 and of the stage's hold repair.

Before the clusters, the stage repairs hold once more on the extraction of
the routed layout, with a margin of 0.03 ns in both modes, because the
routing stage's estimates read some long port paths slower than extraction
does.

12.2 Cluster distance
---------------------

No standard cell may lie more than 200 um, in x plus y, from the farthest
cell of its nearest complete cluster. A spare path then takes at most
400 um of wire, from the net that it taps to the spare and from the spare to
its load. On Metal2 and Metal3 that is 69 fF and 0.83 kOhm, which with one
input pin an x1 spare drives at the slow corner (1.08 V, 125 C, 0.17 ns
input slew) in 0.44 ns as a NAND or inverter and in 0.81 ns as an AOI22,
with 0.03 ns of wire delay. A fix of two spare stages therefore costs at
most about 0.9 ns, or 1.3 ns with an AOI, in a period of 7.864 ns. At the
release 1.1 sign-off 94% of the top's register endpoints (16,197 of 17,241)
and 92% of the lane's had at least 1.5 ns of setup slack at that corner, so
such a fix fits almost any path.

The clusters are placed on a grid of 180 um tiles. A tile with 20 logic
cells or more gets a cluster near the centre of its cells: at the nearest
40 um window within 80 um that holds 300 um of free row, about three times
the cluster's 100 um of cells, or else at the window with the most. Any
tile with a cell farther than 140 um (the limit less 60 um for a cluster's
spread) from every cluster gets one more at the centre of those cells. Each
cluster is then packed, widest cell first, into the free stretches of row
nearest its window, so that it needs no legalization. Where the free row
is single sites between cells, as in the channels between memories, a
cluster so packed can spread over far more than 60 um. Such a cluster is
packed again in rows 40 um wide at its window, and the cells within 60 um
of it move aside when it is legalized. The stage measures the distance and
fails above the limit.

12.3 Spare flip-flops
---------------------

The spare flip-flops are scan flops with an asynchronous reset
(``sg13g2_sdfrbpq_1``). Clock, data, scan input, scan enable and reset are
tied low, so each is held in reset with ``Q`` at 0 and adds no clock load
and no switching. They are on no clock branch, so the idle power of section
11.4 is unchanged by them. They stay out of the scan chains, because a
chain through them would shift nothing that the design uses and would need
a clock that they do not have. The scan shift check fails on a spare flop
with any input that no tie cell drives.

12.4 Metal-only changes
-----------------------

A later change uses the spares by new metal alone. It may change Metal1 to
Metal5 and Via1 to Via4 in a lane, and also TopVia1, TopMetal1, TopVia2 and
TopMetal2 at the top. Every layer below Metal1 stays as released: the
wells, active area, gate poly, implants and contacts, and with them the
place and the kind of every cell, fill included. A spare joins the logic
when the change cuts its inputs from their tie net and wires them to the
nets it needs, and wires its output to its loads. A spare flip-flop gets
its clock from a leaf net of the clock region that it joins, whose buffer
has room under the fanout limit of 8, and its reset from that region's
reset net. Its hold is then repaired with the spare delay cells of its
cluster. The change is signed off as an ECO with a ``[frozen]`` table that
keeps the base layers (``base_layers``) against the released database.

12.5 Sizing for review case E1
------------------------------

The sizing trial of ``runs/e1-sizing-trial.rst`` took a fix of review case
E1 that holds ``D`` when the motion lies in a band just above the floor and
a step of ``D`` leaves 9 bits. It keeps the convergence table of section
6.10 and needs 144 gates and 30 flip-flops, all in ``top_rls``, against
559 gates for a plain bound on the step. The top carries that mix with
about a quarter spare, 190 gates and 36 flip-flops, in three sets at the
registers that the fix reads and drives, listed below.

===============================  =====  ==========  =========================
Set, beside                      Gates  Flip-flops  Part of the fix
===============================  =====  ==========  =========================
``u_rls.motion_low_pipe``        78     12          band test, first stages
``u_rls.aligned_*21``            83     18          step tests, hold flag
``u_rls.mtx_we``                 29     6           write strobe
===============================  =====  ==========  =========================

The sets have 84 tie cells. The fix itself is not part of the design.

13 Coupling on control nets
===========================

A net that holds a reset, a test control or a clock-gate enable must not be
thrown across the input threshold of what it drives by switching
neighbours. The switching points of those inputs at the slow corner,
simulated by ``make noise-thresholds``, are listed below as the disturbance
from the held level that flips them.

==================================  =========  ==========================
Input                               Switches   Disturbance
==================================  =========  ==========================
``sg13g2_buf_1`` and ``buf_2`` A    0.548 V    0.49 of the supply
``sg13g2_mux2_1`` S                 0.548 V    0.49
``sg13g2_sdfrbpq_1`` RESET_B        0.516 V    0.52
``sg13g2_dfrbp_1`` RESET_B          0.519 V    0.52
``sg13g2_slgcp_1`` GATE             0.553 V    0.51
``sg13g2_slgcp_1`` SCE              0.559 V    0.52
==================================  =========  ==========================

The estimated noise of every such net must stay within 0.40 of the supply:
the lowest switching point, 0.49 at a buffer input, less 0.09 (about
100 mV) for supply noise at the net's driver and its receiver. The
estimate is that of the record of the control-net coupling runs, section 2:
each neighbour that can switch couples its share of the net's capacitance
through the holding resistance of the net's driver, with every neighbour
switching at once at its fastest edge. The sign-off has no crosstalk check,
so ``make coupling-spares`` holds both finished levels to the bound. It
leaves out timing windows, the fast corner and the filtering of short
glitches by the receiving cells, and takes no credit for any of them.

The spare stage repairs these nets from the estimate of its start layout.
The wires from the ports ``presetn``, ``test_mode`` and ``scan_en``, which
run down the channel between the upper lanes, keep two free tracks to each
side. Every other net above 0.35, 0.05 under the bound to leave room for
the stage's own wiring, gets a buffer at its driver (sg13g2_buf_8 above
500 um of wire, else sg13g2_buf_4) that takes over its loads. A net driven
from a clock gate's enable chain keeps the chain's cells. In the release
1.3 layout that buffered 15 lane and 20 top nets, and no net of either
level stays above the bound.
