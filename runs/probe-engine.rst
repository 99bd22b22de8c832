.. ---------------------------------------------------------------------------
.. probe-engine.rst
.. Closed-loop RLS with a probe, from model to layout
.. ---------------------------------------------------------------------------

==============================
Probe engine, model to layout
==============================

1 Model
=======

The earlier RLS fitted the feedback's own control law in closed loop (review
case R1). The engine was rebuilt as an instrumental-variable RLS with a
probe kick (specification, sections 5.2 and 6), and its fixed-point form was
settled on the model's closed-loop beam before any RTL was written. Four
choices came out of those runs.

* A weak initial prior (``E = 3``, ``Q = I/16``). Stronger priors, ``E`` of
  5, 7 and 9, converged in fewer cases, because a slot whose response has a
  negative determinant must pass through a singular sum, and under a strong
  prior that crossing takes hundreds of updates with a wrong ``D``.
* Dithered rounding of the step of ``D`` and of the forgetting. Without it
  ``D`` stopped 64 LSB short of ``B^-1`` for ``B = diag(1, -1)``: the
  correction per update was below half an LSB and was rounded away.
* The exponent bound ``k + floor(log2 A) - 1``. With ``- 2`` the bound never
  acted during a beam loss of 500 updates, and ``D`` drifted by 942 LSB to
  saturation. With ``- 1`` it drifts by 88 LSB and converges after the
  return, and the convergence table is unchanged.
* The LFSR and the turn count step only on valid observations with
  adaptation on, so the model can follow them whatever the timing of
  register writes. With the LFSR stepping every cycle, the testbench's
  vector cases could not match the model.

A skip of every update with a zero component of ``phi`` was also tried. It
stopped all drift in the model's beam loss, whose samples are exactly 0, but
froze ``D`` for good once the ADC saturated, and a real ADC reads noise, so
it was not taken.

2 Area
======

The first layout of the new engine (commit 8fda0e8) routed clean with
setup +0.22 ns and hold +0.13 ns, but the floorplan check failed and the
sign-off size check with it.

::

    INFO tfb_top cells: 58351 placed, 984274 um2, free area 1407335 um2
    FAIL utilization.die: 65.8% (target 62 +- 3)
    FAIL  size         1 of 2 items passed, 18 s
            fail cells: 49809 cells (at most 48000), buffers and ties aside; 32000 planned

Most of the growth was registers that carry the wider covariance word and
the dither down the pipeline, which the schedule needs, and the four
28 x 18 bit products of ``a h``. The synthesizer's area goal saved 300
cells and its high effort about 1,800, not enough alone. ``a`` is now
rounded to 18 bits before the product, which costs at most one LSB of a
mantissa in rare cases, and the model, the vectors and the convergence
table were regenerated. The top is synthesized at high effort.

==========================  ===================  ===================
Figure                      First layout         Final layout
==========================  ===================  ===================
Synthesized cells           51,785               46,261
Cells, buffers aside        50,034               44,779
Top placed cells            58,351               52,450
Top cell area               984,274 um2          921,038 um2
Top band utilization        69.9%                65.4%
Die utilization             65.8%                within 62 +- 3
Setup, flow, slow corner    +0.22 ns             +0.26 ns
Hold, flow, fast corner     +0.28 ns             +0.13 ns
==========================  ===================  ===================

The frozen figures were 52,402 placed cells and 63.3% for the band.

3 Lane pins
===========

The kit's extra DRC rules, run on the top's GDS before this change, found
13 markers of rules M2.d and M4.d (minimum metal area, 0.144 um2) on lane
pins. A lane pin of 0.2 x 0.52 um with a via landed from each side merged
to 0.142 um2. Sign-off's DRC passed all the same, because it takes these
shapes as part of the lane, which it checks as a black box. The lane's pins
are now drawn 0.8 um long (commit 980a0dd), and the lane rerouted clean
with setup +0.52 ns and hold +0.10 ns. The run of the extra rules on the
final GDS is in the record of the extra DRC run.

4 Not run
=========

The unit bench of the engine ran in the simulator only, not in Verilator.
The testbench's vector cases were run bit for bit on the first RTL of the
engine and again on the final one; the gate-level runs are those of the
sign-off command.
