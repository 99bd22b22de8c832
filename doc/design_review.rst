=====================================
Cedaredge-TFB design review
=====================================

The implementation plan was reviewed before design work by working concrete
cases through it, and reviewed a second time against the requirements. Both
reviews read the documents only. The table below lists every failing case
found (P for the first review, R for the second, S for cases found while the
specification was completed), its severity, the fix or the reason for none,
and the test or run that covers it. The RLS engine was revised after the
first full pass to fix case R1, and the revision was reviewed again in the
same way, working small cases of the recursion through by hand and in
floating point. Its cases are marked V. The motion floor of release 1.1 was
reviewed against the requirements and the changed sections of the
specification, the interface description and the RTL, with runs of the
reference model. Its cases are marked E. The weak word's gain test of
release 1.4 was reviewed in the same way, with runs of the reference model
over every slot; its cases, and the closed-loop failure that led to the
test (W1), are marked W. Section numbers refer to the specification.

+------+------------------------------------+----------+------------------------------------+------------------------------------+
| No.  | Failing case                       | Severity | Fix                                | Covered by                         |
+======+====================================+==========+====================================+====================================+
| P1   | With p counting modulo 8 through   | high     | p = (s + n) mod 8 with the turn    | model/test_model.py                |
|      | the marker, p equals the slot      |          | count n. Two updates on            | test_schedule_over_sixteen_turns.  |
|      | modulo 8 every turn. 1,736 of the  |          | consecutive cycles at every second | ``+test=workload`` and             |
|      | 1,984 slots never adapt and every  |          | wrap (section 6.2).                | ``+test=closed_loop`` (UPDATES     |
|      | update reads a kick that nothing   |          |                                    | over the stream).                  |
|      | wrote.                             |          |                                    | tests/unit/rls_tb.sv (schedule of  |
|      |                                    |          |                                    | every start).                      |
|      |                                    |          |                                    | ``+test=probe_marks`` (the probe   |
|      |                                    |          |                                    | lands on exactly the scheduled     |
|      |                                    |          |                                    | slot of each lane in every turn).  |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P2   | A lane clock gated at slot 100 for | high     | Lane clock pins ungated, control   | ``+test=idle_restart``             |
|      | 1,000 cycles restarts eight slots  |          | region always clocked, datapath    |                                    |
|      | out of step and releases nine      |          | gated, history valid three turns   |                                    |
|      | stale kicks.                       |          | after each restart, switch open    |                                    |
|      |                                    |          | until all lanes are valid.         |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P3   | Taps committed while idle are      | high     | Configuration, matrix port and     | ``+test=tap_commit``,              |
|      | lost, a frozen matrix write strobe |          | reset registers in the control     | ``+test=adapt_switch`` (freeze),   |
|      | repeats, and a gated lane never    |          | region. The RLS gate closes after  | ``+test=reset_min``                |
|      | sees a core reset.                 |          | draining. Gates held open in       |                                    |
|      |                                    |          | reset.                             |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P4   | With feedback off the applied kick | high     | Covariance word flag, set only     | ``+test=adapt_no_feedback``,       |
|      | is 0, so two updates drive D to    |          | when the switch was closed and the | ``+test=adapt_switch``,            |
|      | zero, and D never recovers.        |          | probe enabled. An update with the  | ``+test=skip_counters``,           |
|      |                                    |          | flag clear is skipped and counted  | model/test_model.py                |
|      |                                    |          | in SKIP_FLAG (section 6.6).        | test_no_update_without_feedback,   |
|      |                                    |          |                                    | model/test_review.py               |
|      |                                    |          |                                    | test_v4_no_update_with_feedback_off|
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P5   | An APB access during a core reset  | medium   | Core reset copied into the pclk    | ``+test=reset_handshake``,         |
|      | stalls the bus, or completes and   |          | domain. Core accesses end with     | ``+test=reset_traffic``,           |
|      | is acted on by logic in reset.     |          | pslverr and the request is         | tests/unit/apb_tb.sv               |
|      |                                    |          | withdrawn.                         |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P6   | The probe write can meet the       | medium   | Probe signs and flag written on    | Assertion bank_single_access in    |
|      | covariance write-back on the       |          | arrival at the carried slot with a | top_rls.sv (every simulation),     |
|      | single-port bank once in eight     |          | bit mask. Write-back depth chosen  | tests/unit/rls_tb.sv, the RLS bank |
|      | cycles.                            |          | against the read and the probe     | schedule table                     |
|      |                                    |          | write, including the step at the   |                                    |
|      |                                    |          | marker.                            |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P7   | With all lanes in R0 or MX the     | high     | Lanes in R0, MY, MX and R180 with  | ``make floorplan-check``           |
|      | common pin window is about 24 um   |          | pin fields at their inner ends,    | (checks/floorplan_check.py: lane   |
|      | for about 250 pins, and the clock  |          | facing the band centre (section    | orientations, pin sides, channels, |
|      | pins fall under the SRAM arms.     |          | 11.3).                             | halos) on the placed top.          |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P8   | With the kit's macros (3.12 mm2)   | high     | Halos and channels in the budget.  | ``make count``, ``make             |
|      | and 20 um halos the 4-tap die      |          | FIR_TAPS set at the first          | floorplan-check`` (utilization,    |
|      | needs about 7.2 mm2, and one band  |          | synthesis. SRAM pin edges face at  | die area, aspect) and goal         |
|      | channel was 37 um.                 |          | least 40 um (section 11).          | die_area_um2 of the top's limits,  |
|      |                                    |          |                                    | met in the whole sign-off runs.    |
|      |                                    |          |                                    | First synthesis:                   |
|      |                                    |          |                                    | runs/fir-taps-3-sizing.rst. In     |
|      |                                    |          |                                    | release 1.7 the die is 64.97%      |
|      |                                    |          |                                    | used, within 62 +- 3%.             |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P9   | Enable registers clocked at a      | high     | Enable registers on the balanced   | ``make flat-timing-signoff``       |
|      | gate's input tap (2.1 ns) sit 1.6  |          | leaves beside their gates, 5.3 ns  | (insertion, skew, lane pin spread  |
|      | ns before the leaves, over the 0.8 |          | left for the enable path (section  | and every gate enable at both      |
|      | ns skew limit.                     |          | 10.4).                             | corners), runs/flat-timing.rst     |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P10  | WEN and MEN need up to 0.54 ns of  | low      | Figures corrected (section 10.5).  | Sign-off slack at both corners of  |
|      | setup, DIN and BM up to 0.42 ns of |          | Hold repair at both corners.       | both levels:                       |
|      | hold (fast) and 0.9 ns (slow).     |          |                                    | runs/lane-signoff.rst,             |
|      |                                    |          |                                    | runs/top-signoff.rst               |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P11  | The 0.4 ns ADC minimum delay holds | note     | Tap latencies handed off,          | constraints/tfb_top.func.sdc       |
|      | only if the ADC launch is aligned  |          | alignment stated in the            | (delays from the bank's mean       |
|      | to the ADC bank's clock, about 3.9 |          | integration notes.                 | arrival). Tap latency table of the |
|      | ns after the pin.                  |          |                                    | integration notes, from ``make     |
|      |                                    |          |                                    | flat-timing-signoff``.             |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R1   | The RLS fits the feedback's own    | high     | Fixed. A probe A z from an LFSR is | model/convergence.py and           |
|      | control law. With small kicks phi  |          | added to one slot at a time after  | model/test_convergence.py (section |
|      | is about -x(n-1)-x(n-2), e = -D    |          | the feedback limit, and the engine | 6.10: every damped start           |
|      | phi/2, and D goes to D/2, D/4 and  |          | is an instrumental-variable RLS    | converges), ``+test=closed_loop``  |
|      | zero. With taps four times larger  |          | with z as the instrument, so D     | (RTL against the model in closed   |
|      | D saturates.                       |          | tends to B^-1 whatever the control | loop). The two scenarios of        |
|      |                                    |          | law (sections 5.2 and 6).          | model/test_review.py               |
|      |                                    |          |                                    | test_case1_taps_half and           |
|      |                                    |          |                                    | test_case1_taps_two now assert     |
|      |                                    |          |                                    | convergence and stay strict        |
|      |                                    |          |                                    | expected failures: their start D   |
|      |                                    |          |                                    | inverts both planes (growth 1.69   |
|      |                                    |          |                                    | per turn), and with taps of -2.0   |
|      |                                    |          |                                    | the loop grows even at D = B^-1.   |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R2   | Gating the ADC port bank also      | high     | The adc_turn register is on the    | ``+test=idle_restart`` (alignment  |
|      | stops the turn marker that the     |          | ungated clock. Only the 96 data    | kept over the idle),               |
|      | ungated lane logic needs.          |          | registers are gated (section 5.1). | ``+test=turn_marker``              |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R3   | The covariance word cannot hold P  | high     | Four mantissas with a shared       | model/test_review.py               |
|      | (now Q) over the range of motion,  |          | exponent, normalised after every   | test_covariance_normalised,        |
|      | and clipping its elements breaks   |          | update so that forgetting always   | model/test_model.py                |
|      | it.                                |          | acts, E held within 0 to 31        | test_normalise,                    |
|      |                                    |          | (section 6.4, 6.5 step 10).        | test_forgetting_at_small_exponent, |
|      |                                    |          |                                    | tests/unit/rls_tb.sv (E at 31,     |
|      |                                    |          |                                    | all-zero w)                        |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R4   | An asynchronously asserted core    | medium   | Two-stage pclk synchronizer after  | ``+test=reset_handshake``,         |
|      | reset drives the APB response      |          | the core reset synchronizer. Only  | tests/unit/apb_tb.sv, crossings    |
|      | logic as data.                     |          | its output drives pready, pslverr  | check of the whole sign-off runs.  |
|      |                                    |          | and the withdrawal (section 8.1).  |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R5   | Resuming adaptation pairs old      | medium   | Restart guard of 496 cycles after  | tests/unit/rls_tb.sv (guard and    |
|      | kicks with new motion.             |          | each start of the RLS region and   | restart counts),                   |
|      |                                    |          | after each PROBE write. Probes     | ``+test=adapt_switch``,            |
|      |                                    |          | applied, updates skipped and       | ``+test=probe_write``              |
|      |                                    |          | counted in SKIP_GUARD (section     |                                    |
|      |                                    |          | 6.6).                              |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R6   | A moved turn marker leaves history | high     | Realignment clears history valid,  | ``+test=turn_marker``,             |
|      | valid and breaks the SRAM address  |          | cancels writes in flight, drops    | ``+test=realign_counts``,          |
|      | separation.                        |          | matrix writes until valid. The RLS | tests/unit/lane_tb.sv,             |
|      |                                    |          | writes back only if the lane still | tests/unit/rls_tb.sv               |
|      |                                    |          | reports history valid.             |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| S1   | A core reset shorter than 64.3 ns  | medium   | Minimum core reset of 16 core_clk  | ``+test=reset_handshake``,         |
|      | ends before the APB slave          |          | cycles (section 8.3).              | ``+test=reset_min``,               |
|      | withdraws its request, so an       |          |                                    | tests/unit/apb_tb.sv (core reset   |
|      | access answered with pslverr is    |          |                                    | sweep at 80 ns)                    |
|      | carried out after the reset.       |          |                                    |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| S2   | A tap commit while the datapath is | medium   | A commit takes effect at once      | ``+test=tap_commit``,              |
|      | stopped waits for a slot 0 that    |          | while the datapath is stopped or   | tests/unit/lane_tb.sv              |
|      | never reaches the edge-4 register. |          | the lane unaligned (section 4.4).  |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| S3   | A core access cut off by presetn   | low      | Either outcome is allowed, and the | tests/unit/apb_tb.sv (presetn      |
|      | can already be in the core, which  |          | access is carried out at most once | sweep), ``+test=reset_traffic``    |
|      | then carries it out.               |          | (interface description, section    |                                    |
|      |                                    |          | 5).                                |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| V1   | Skipping every update with alpha   | high     | Skip only when abs(alpha) <        | model/test_convergence.py: B with  |
|      | below lambda/2 keeps the sign of   |          | lambda/2, with a signed reciprocal | det < 0, diag(1, -1) and -I from D |
|      | det Q, so a slot with det B < 0 is |          | (section 6.6).                     | = 0, I and saturated (section      |
|      | never identified. B = diag(1, -1)  |          |                                    | 6.10). Every start that damps the  |
|      | ended at [[-0.50, -1.39], [0.68,   |          |                                    | loop converges, the slowest with   |
|      | 0.19]] or saturated.               |          |                                    | diag(1, -1) in about 7,300 turns.  |
|      |                                    |          |                                    | model/test_review.py               |
|      |                                    |          |                                    | test_guards_act.                   |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| V2   | A flag cleared when DAC saturation | high     | The feedback kick is limited to    | model/test_review.py               |
|      | changes the probed kick depends on |          | KICK_LIMIT - A before the probe,   | test_v2_pinned_kicks (0.66% of     |
|      | z and biases D to 0.65 to 0.91 of  |          | and FLAG depends on the switch and | kicks limited, within 5% after 524 |
|      | B^-1 with 0.5 to 1% of kicks       |          | A alone (section 5.2).             | turns), model/test_convergence.py  |
|      | pinned. The probe lets the kick    |          |                                    | test_no_kick_over_limit,           |
|      | pass KICK_LIMIT by A.              |          |                                    | ``+test=probe_limit`` and the      |
|      |                                    |          |                                    | testbench's limit assertion on     |
|      |                                    |          |                                    | every DAC word.                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| V3   | With no response to the probe      | high     | Skip and count an update whose     | model/test_review.py               |
|      | (beam lost, empty bucket, dead     |          | normalisation would take E below k | test_v3_bounded and                |
|      | plane, zero gain) Q grows as       |          | + floor(log2 A) - 1 (section 6.6). | test_v3_converges_after_return for |
|      | lambda^-n and D saturates in about |          | With -2, the first bound tried, D  | beam loss, dead plane, empty slot  |
|      | 1,000 updates.                     |          | still drifted to saturation. The   | and empty slot with ADC noise of 2 |
|      |                                    |          | bound does not hold the weak       | LSB rms: D moves by 78 LSB at most |
|      |                                    |          | initial prior, so in release 1.0 a | and converges after the return.    |
|      |                                    |          | slot empty from reset runs D to    | test_v3_held_below_floor (every    |
|      |                                    |          | saturation (713 updates written).  | update of an empty window skipped, |
|      |                                    |          | Fixed in release 1.1 by the motion | D unchanged),                      |
|      |                                    |          | floor: an update with abs(phi)     | test_v3_empty_slot_floor_zero      |
|      |                                    |          | below MOTION_FLOOR in both planes  | (release 1.0 figures with the      |
|      |                                    |          | is skipped and counted in          | floor at 0). model/test_model.py   |
|      |                                    |          | SKIP_MOTION (section 6.6).         | test_motion_floor_registers,       |
|      |                                    |          |                                    | test_floor_skips_flagged_updates,  |
|      |                                    |          |                                    | test_flag_counted_before_motion,   |
|      |                                    |          |                                    | test_guard_counted_before_motion,  |
|      |                                    |          |                                    | test_floor_write_without_guard,    |
|      |                                    |          |                                    | test_floor_zero_is_release_1_0.    |
|      |                                    |          | A word no stronger than the        |                                    |
|      |                                    |          | initial one (E of 3 or less) may   |                                    |
|      |                                    |          | grow to E = 1 when the motion      |                                    |
|      |                                    |          | passes the floor in both planes,   |                                    |
|      |                                    |          | and holds its alpha test at l/2,   |                                    |
|      |                                    |          | so that identification starts for  |                                    |
|      |                                    |          | responses whose probe response     |                                    |
|      |                                    |          | reaches the floor in both planes.  |                                    |
|      |                                    |          | It keeps D where its gain row is   |                                    |
|      |                                    |          | nearly orthogonal to the motion    |                                    |
|      |                                    |          | (W1, sections 6.5 and 6.6,         |                                    |
|      |                                    |          | model/test_initial_word.py,        |                                    |
|      |                                    |          | +test=prior_response). The release |                                    |
|      |                                    |          | 1.0 comparisons run with that rule |                                    |
|      |                                    |          | switched off.                      |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| V4   | A PROBE write between a slot's     | low      | Every PROBE write restarts the     | model/test_review.py               |
|      | probe and its update pairs the old |          | 496-cycle guard (section 6.6,      | test_v4_guard_after_probe_write,   |
|      | amplitude with the new y = A z.    |          | interface description section 5).  | test_v4_no_update_without_probe,   |
|      | From 8 to 0 it runs 248 updates    |          |                                    | ``+test=probe_write`` and          |
|      | with y = 0.                        |          |                                    | ``+test=probe_zero``,              |
|      |                                    |          |                                    | tests/unit/rls_tb.sv (PROBE        |
|      |                                    |          |                                    | restarts).                         |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| E1   | An empty slot whose ADC noise      | high     | None in release 1.1. The floor     | model/test_review.py               |
|      | passes the floor once: the update  |          | lowers the rate only; a fix of the | test_single_noise_pass_bounded, a  |
|      | meets the weak initial prior and   |          | prior itself (a bounded D step or  | strict expected failure.           |
|      | moves D by about 1024, one entry   |          | a stronger start of Q) is larger   |                                    |
|      | at saturation. The chance is       |          | than this ECO and slowed           |                                    |
|      | 9.9e-8 an update at 2 LSB rms of   |          | convergence in the model. The      |                                    |
|      | noise in x and 5.4e-4 at 3 LSB rms |          | limit on noise is stated in        |                                    |
|      | (mean time 314 s and 58 ms a       |          | section 6.6.                       |                                    |
|      | slot).                             |          | Release 1.2 carries spares sized   |                                    |
|      |                                    |          | for a fix (144 gates, 30 flops,    |                                    |
|      |                                    |          | specification section 12.5), which |                                    |
|      |                                    |          | is not released.                   |                                    |
|      |                                    |          | The weak-word rule of release 1.3  |                                    |
|      |                                    |          | acts only where the motion passes  |                                    |
|      |                                    |          | the floor in both planes, so the   |                                    |
|      |                                    |          | E1 figures stay as in release 1.1. |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| E2   | A FLOOR above the probe response,  | high     | The floor in use is the smaller of | model/test_model.py                |
|      | which is about A times the         |          | FLOOR and A/2 (section 6.6). Every | test_floor_held_to_half_probe,     |
|      | response gain: with the reset      |          | case that converges with the floor | test_small_probe_converges (A = 8, |
|      | FLOOR of 16, A from 4 to 20        |          | off then converges at the reset    | 12, 16, 20).                       |
|      | stopped converging (0.10 to 0.49   |          | value for A = 8 to 24.             |                                    |
|      | from B^-1 after 24,000 turns)      |          |                                    |                                    |
|      | where the floor off converged.     |          |                                    |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| E3   | With a floor near the probe        | medium   | Removed with E2's hold to A/2.     | As E2.                             |
|      | response the skips select updates  |          | Section 6.6 states the bias.       |                                    |
|      | by the response, which biases D    |          |                                    |                                    |
|      | (0.10 from B^-1 at A = 16 and F =  |          |                                    |                                    |
|      | 16, for 96,000 turns), not only    |          |                                    |                                    |
|      | slows it.                          |          |                                    |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| E4   | The flip-flop count of the change  | low      | Section 6.6 gives 13 flip-flops in | Text.                              |
|      | was given for the engine alone.    |          | the engine, with the floor in use  |                                    |
|      |                                    |          | registered beside stage 0, and 24  |                                    |
|      |                                    |          | in the register file.              |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| E5   | The SKIP_BOUND row still named an  | low      | Rows of section 6.6 reworded.      | Text.                              |
|      | empty bucket and a saturated ADC   |          |                                    |                                    |
|      | as bound cases, which the floor    |          |                                    |                                    |
|      | now takes first.                   |          |                                    |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| W1   | With z'Bz = 0 (diag(1, -1), [0 1;  | high     | A weak word keeps D, and writes Q, | model/test_initial_word.py         |
|      | -1 0]) the first updates from the  |          | where its gain row b is nearly     | test_closed_loop_every_slot (fails |
|      | initial word move D along z' by    |          | orthogonal to the motion, b'phi    | on the release 1.3 model),         |
|      | about (A/16)(I - D B) z z', which  |          | below a quarter of the sum of      | model/slot_sweep.py,               |
|      | leaves D phi unchanged and         |          | abs(b) times the larger abs(phi);  | ``+test=prior_closed_loop`` (fails |
|      | saturates D at A = 32. In closed   |          | its bound moves from E = 0 to E =  | on the release 1.3 RTL),           |
|      | loop with D = I, which damps both  |          | 1 (sections 6.5 and 6.6). No bunch | runs/weak-word-step.rst.           |
|      | loops, bunches leave the ADC       |          | leaves the range in 9 and 4 noise  |                                    |
|      | range: 45 by turn 50 with diag(1,  |          | draws, and every slot comes within |                                    |
|      | -1) and T(0) = -0.3 I, and in 3 of |          | 5% by turn 3,033 and 2,595. Open-  |                                    |
|      | 9 noise draws a slot ends far from |          | loop identification from the       |                                    |
|      | B^-1 with the pure coupling and    |          | initial word is slower (1,913      |                                    |
|      | T(0) = -0.5 I.                     |          | turns against 1,471).              |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| W2   | A first sample with a negative     | high     | An update of the initial word      | model/test_initial_word.py         |
|      | alpha and a gain ratio of 0.27 to  |          | whose alpha is below lambda/4 is   | test_closed_loop_unequal_coupling  |
|      | 0.33 passes the test of W1 and     |          | deferred, up to 15 times with the  | (offset 20,000 fails on the        |
|      | grows Q to E = 2. With B = [0 1.5; |          | count in M21, where Q would grow   | release 1.6 model),                |
|      | -0.6 0] and T(0) = -0.5 I, D = I   |          | with F met in both planes, or      | test_negative_step_deferred,       |
|      | and D = B^-1 both damp the loop,   |          | where alpha is negative, a plane   | test_deferral_limit;               |
|      | but 37 of 1,984 bunches leave the  |          | misses F and b lies at a ratio     | +test=prior_unequal (fails on the  |
|      | ADC range within 4,000 turns (172  |          | below 1/2 to phi (sections 6.4 and | release 1.5 RTL),                  |
|      | with [0 1.5; -0.75 0], 295 with    |          | 6.6). In 32 noise draws no bunch   | +test=prior_unequal_noise (fails   |
|      | [-0.25 1.5; -0.75 0]). Release 1.1 |          | leaves the range, and in 31 every  | on the release 1.6 RTL);           |
|      | skips that sample at the bound and |          | slot comes within 5% by turn 998   | tests/unit/rls_tb.sv (make         |
|      | keeps them in range; the rule of   |          | to 2,140. In the other one slot    | rls-unit, floor run).              |
|      | release 1.3 loses 101 and 200. In  |          | ends at 1.44 from B^-1 with its    |                                    |
|      | release 1.6 a negative sample that |          | bunch in range: a first sample     |                                    |
|      | keeps Q, with the vertical motion  |          | that grows Q to E = 1 with D kept, |                                    |
|      | below F (alpha -1.6 to -1.9), is   |          | then a negative step of alpha      |                                    |
|      | still taken and loses one bunch in |          | -2.87 from that word. [0 1.5;      |                                    |
|      | one of eight draws.                |          | -0.75 0] loses 3, 2, 1 and 0       |                                    |
|      |                                    |          | bunches in four draws, as release  |                                    |
|      |                                    |          | 1.6 does, and the one traced takes |                                    |
|      |                                    |          | the same path. The convergence     |                                    |
|      |                                    |          | table keeps every case's count,    |                                    |
|      |                                    |          | 646 of 720 runs over seeds 1 to 20 |                                    |
|      |                                    |          | (567 in release 1.1).              |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| W3   | The weak-word rule acts only where | medium   | Section 6.6 and the interface      | model/test_initial_word.py         |
|      | the probe response reaches the     |          | description state the amplitude    | test_open_loop_inverted_coupling;  |
|      | floor F in both planes. For [-0.25 |          | such a response needs, a probe     | +test=prior_inverted.              |
|      | 0.5; -0.5 -0.25] at A = 32 one     |          | response of F or more in both      |                                    |
|      | plane responds with 8 LSB, below F |          | planes (A = 64 here), and the      |                                    |
|      | = 16, so the word stalls as in     |          | counters below it. The slot mostly |                                    |
|      | release 1.1 (slot 0: 732 alpha     |          | keeps its initial word and         |                                    |
|      | skips, no update written in 6,000  |          | SKIP_ALPHA counts its updates. A   |                                    |
|      | turns; 172 of 496 slots not within |          | sample whose noise carries the low |                                    |
|      | 5% at K = 10). The example -I/4 of |          | plane over F is counted by         |                                    |
|      | section 6.6 also lies outside the  |          | SKIP_BOUND, or by UPDATES where it |                                    |
|      | range of D.                        |          | is deferred or written, and a      |                                    |
|      |                                    |          | written one starts identification  |                                    |
|      |                                    |          | (one slot in two of four model     |                                    |
|      |                                    |          | draws). A rule that took a sample  |                                    |
|      |                                    |          | with one plane below F would also  |                                    |
|      |                                    |          | take the noise of an empty slot    |                                    |
|      |                                    |          | that passes F in the other plane   |                                    |
|      |                                    |          | (review case E1). At A = 64 every  |                                    |
|      |                                    |          | slot comes within 5% by turn 579   |                                    |
|      |                                    |          | to 666 in four draws.              |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| W4   | Four sentences of sections 6.4 to  | low      | Sentences rewritten.               | Text.                              |
|      | 6.6 were inexact: the bound of a   |          |                                    |                                    |
|      | weak word, the condition of step   |          |                                    |                                    |
|      | 4, the exact step of order 5 where |          |                                    |                                    |
|      | step 7 keeps D, and the count of   |          |                                    |                                    |
|      | empty-slot updates written with    |          |                                    |                                    |
|      | the floor at 0.                    |          |                                    |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| W5   | Outside the weak-word rule: with B | medium   | None, outside this change. The     | Runs of the review's model scripts |
|      | = [1 0.6; 0.6 1] the motion floor  |          | floor's limits of section 6.6 hold | only.                              |
|      | skips the samples of sign pair     |          | at A = 32 only.                    |                                    |
|      | +-(1, -1) (12.8 LSB against F =    |          |                                    |                                    |
|      | 16), and no slot converges in      |          |                                    |                                    |
|      | either release. At A = 16 (F = 8)  |          |                                    |                                    |
|      | an empty slot's ADC noise of 2 LSB |          |                                    |                                    |
|      | rms moves D by 2,048 in every slot |          |                                    |                                    |
|      | within 8,000 turns.                |          |                                    |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+

