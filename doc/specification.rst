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
valid again. A late marker therefore gives two pulses, one at slot 0 and one
when it arrives.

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
takes effect at once. ``sts_commit_busy`` is set from the commit until the
copy. A commit while one is pending leaves one commit pending. A shadow write
in the same cycle as the copy lands in the shadow register after the copy.

5 Top datapath
==============

5.1 ADC port bank
-----------------

``adc_data`` is registered at edge 1 in a bank whose clock is gated with the
lane datapaths. The ``adc_turn`` register is always clocked, so the marker
reaches the lanes' marker check whatever the datapath does. Lane ``i`` gets
``adc_data[24i+11:24i]`` as ``smp_h`` and ``adc_data[24i+23:24i+12]`` as
``smp_v``.

5.2 Kick merge and feedback switch
----------------------------------

At edge 10 the four kick pairs are registered with each lane's
``sts_hist_valid``. At edge 11 each kick is limited to
``[-KICK_LIMIT, +KICK_LIMIT]`` of its plane and passes the feedback switch.
The switch is closed, and the kick applied, only while ``CTRL.FB_EN`` is set,
initialisation has ended and all four lanes report history valid in that
cycle. Otherwise the applied kick is 0. The applied kick is registered at
edge 12 in the DAC bank, lane ``i`` on ``dac_data[24i+23:24i]`` with the
horizontal kick in the lower 12 bits.

6 RLS engine
============

6.1 Purpose
-----------

The RLS identifies, for each slot, the matrix that maps the slot's turn-to-turn
motion to the kick that caused it, and writes it as the slot's ``D(s)``. It
runs with forgetting factor ``lambda = 1 - 2^-k``, where ``k`` is
``FORGET.K`` limited to 2..10.

6.2 Schedule
------------

All lanes present the same slot in every cycle. The top keeps a turn count
``n``, which starts at 0 after reset and counts each ``obs_slot`` step from
495 to 0. The phase of the observation at the ``obs_`` port is
``p = (obs_slot + n) mod 8``.

* ``p = 2b``: the engine starts an update of slot ``obs_slot`` of lane ``b``.
* ``p = 2b-1 (mod 8)``: slot ``obs_slot`` of lane ``b`` is marked for a kick
  capture. Two cycles after that observation reaches the top's ``obs_``
  register, the same sample's applied kick leaves the switch (edge 11), and
  the kick pair with the switch state is written into the kick field of word
  ``obs_slot`` of bank ``b`` with a bit-mask write.

One turn after its capture the same slot returns at ``p = 2b``, so every
update pairs a kick with the motion of the following turn. At the turn wrap
``p`` steps by two, which puts two updates on consecutive cycles in every
second turn. The engine accepts one update in every cycle. The
covariance bank schedule, with the read, the kick write and the write-back of
each update and their offsets, is given in the RLS schedule table.

6.3 Covariance word
-------------------

Each bank is a 512x64 single-port macro, and word ``s`` of bank ``b`` belongs
to slot ``s`` of lane ``b``. Its fields are listed below. ``P`` is held as
three mantissas with a shared exponent, ``P = M * 2^-(E+10)``.

=========  =====  ==========================================================
Bits       Name   Content
=========  =====  ==========================================================
[10:0]     M11    unsigned mantissa
[22:11]    M12    signed mantissa
[33:23]    M22    unsigned mantissa
[38:34]    E      exponent, 0 to 31
[50:39]    UH     held kick, horizontal
[62:51]    UV     held kick, vertical
[63]       FLAG   the held kick was applied with the switch closed
=========  =====  ==========================================================

The initial word, written by the initialisation, is ``M11 = M22 = 1024``,
``M12 = 0``, ``E = 12`` (``P = 2^-12 I``), a zero kick and a clear flag.
The kick capture writes bits [63:39] only.

6.4 Update
----------

An update of slot ``s`` of lane ``b`` takes ``phi`` (13-bit pair) and ``D``
(four Q2.10 entries) from the observation, and the word of bank ``b``. With
``u`` the held kick, it computes the following, all in exact integer
arithmetic unless a rounding is stated.

1. ``h1 = M11*phi_h + M12*phi_v`` and ``h2 = M12*phi_h + M22*phi_v``
   (25 bits). ``h = M phi``, so ``g = P phi = h * 2^-(E+10)``.
2. ``q = phi_h*h1 + phi_v*h2`` (39 bits), and 0 where negative.
3. ``den = 2^(E+10) - 2^(E+10-k) + q`` (42 bits), which is
   ``(lambda + phi' P phi) * 2^(E+10)``.
4. ``msb`` is the index of the highest set bit of ``den``.
   ``dm`` is ``den`` shifted so that bit ``msb`` lands on bit 15
   (``den >> (msb-15)``, or ``den << (15-msb)`` where ``msb < 15``), so
   ``dm`` lies in ``[2^15, 2^16)``, and
   ``rm = min(floor(2^31 / dm), 2^16 - 1)``. Then
   ``1/den`` is ``rm * 2^-(msb+16)`` to 16 bits.
5. Gain ``k_c = h_c / den``, held as ``kk_c = sat26(round(h_c * rm *
   2^-(msb-8)))`` with scale ``2^-24``.
6. Error ``e_r = sat16(u_r - round10(D[r][0]*phi_h + D[r][1]*phi_v))``.
7. Matrix: ``D[r][c] = sat12(D[r][c] + sat14(round14(e_r * kk_c)))``.
8. Covariance before forgetting: ``t11 = M11 - round24(h1 * kk_h)``,
   ``t12 = M12 - round24(h1 * kk_v)``, ``t22 = M22 - round24(h2 * kk_v)``,
   with ``t11`` and ``t22`` at least 0.
9. Forgetting: ``w = t + (t >>> k) + (t >>> 2k)`` for each of the three.
10. Normalisation: with ``mx = max(w11, w22)``, if ``mx >= 2048`` all three
    are shifted right by one (``>>>``) and ``E`` falls by one. If ``mx <
    1024`` they are shifted left until ``mx`` reaches ``[1024, 2047]``, and
    ``E`` rises by the same count, but not beyond 31. At ``E = 0`` an
    overflow saturates ``M11`` and ``M22`` at 2047 instead.
11. Positive definiteness: ``M11`` and ``M22`` are at least 1. If
    ``M12^2 >= M11*M22``, ``M12`` becomes ``sign(M12) * (min(M11, M22) - 1)``.
    ``M12`` is then limited to 12 bits.

The new ``M`` and ``E`` are written back with the kick field unchanged, and
the new ``D`` is sent to lane ``b`` at address ``s``.

6.5 Skipped updates
-------------------

An update leaves ``P`` and ``D`` unchanged, and writes neither, when any of the
following holds. Skipped updates are not counted in ``UPDATES``.

* The word's ``FLAG`` is clear. A zero kick applied with the switch open
  would drive ``D`` to zero, and a zero ``D`` never recovers.
* ``obs_valid`` is 0.
* Lane ``b`` no longer reports history valid when the update is written back.
* The engine is in its restart guard: the first 496 cycles after its clock
  region starts, after reset or after adaptation is resumed. Kicks are still
  captured during the guard, so every update after it pairs motion with a
  kick of the preceding turn.

6.6 Gating and draining
-----------------------

The RLS region, with its covariance banks, runs while ``CTRL.ADAPT_EN`` is
set, during initialisation, and until its pipeline and matrix port registers
have drained after ``ADAPT_EN`` is cleared. It starts no update while
``ADAPT_EN`` is clear.

6.7 Matrix writes
-----------------

Each new ``D`` is written through lane ``b``'s ``mtx_`` port. The write
reaches the matrix macro's port A at a fixed latency after the observation,
below one turn, so its address never equals the address being read at port B.
The lane also drops any ``mtx_`` write whose address equals the read address
of that cycle.

7 Initialisation
================

After the core reset ends, each lane writes the identity matrix to all 512
words of its slot matrix, and the RLS writes the initial covariance word to all
512 words of each bank, one word per cycle. ``sts_init_done`` and
``STATUS.INIT_DONE`` rise when both have ended. Lanes ignore ``smp_turn``
until then, and the switch stays open.
