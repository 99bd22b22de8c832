=====================================
Cedaredge-TFB design review
=====================================

The implementation plan was reviewed before design work by working concrete
cases through it, and reviewed a second time against the requirements. Both
reviews read the documents only. The table below lists every failing case
found (P for the first review, R for the second, S for cases found while the
specification was completed), its severity, the fix or the reason for none,
and the test or run that covers it. Section numbers refer to the
specification.

+------+------------------------------------+----------+------------------------------------+------------------------------------+
| No.  | Failing case                       | Severity | Fix                                | Covered by                         |
+======+====================================+==========+====================================+====================================+
| P1   | With p counting modulo 8 through   | high     | p = (s + n) mod 8 with the turn    | model/test_model.py                |
|      | the marker, p equals the slot      |          | count n. Two updates on            | test_schedule_over_sixteen_turns.  |
|      | modulo 8 every turn. 1,736 of the  |          | consecutive cycles at every second | ``+test=workload`` (UPDATES over   |
|      | 1,984 slots never adapt and every  |          | wrap (section 6.2).                | eight turns).                      |
|      | update reads a kick that nothing   |          |                                    | tests/unit/rls_tb.sv. Testbench    |
|      | wrote.                             |          |                                    | assertion of one update per slot   |
|      |                                    |          |                                    | in eight turns: not yet covered.   |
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
| P4   | With feedback off the applied kick | high     | Covariance word flag. An update    | ``+test=adapt_no_feedback``,       |
|      | is 0, so two updates drive D to    |          | whose kick was applied with the    | ``+test=adapt_switch``,            |
|      | zero, and D never recovers.        |          | switch open is skipped.            | model/test_model.py                |
|      |                                    |          |                                    | test_no_update_without_feedback    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P5   | An APB access during a core reset  | medium   | Core reset copied into the pclk    | ``+test=reset_handshake``,         |
|      | stalls the bus, or completes and   |          | domain. Core accesses end with     | ``+test=reset_traffic``,           |
|      | is acted on by logic in reset.     |          | pslverr and the request is         | tests/unit/apb_tb.sv               |
|      |                                    |          | withdrawn.                         |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P6   | The kick capture can meet the      | medium   | Kick written on arrival at its     | Assertion bank_single_access in    |
|      | covariance write-back on the       |          | carried slot. Write-back depth     | top_rls.sv (every simulation),     |
|      | single-port bank once in eight     |          | chosen against the read and the    | tests/unit/rls_tb.sv, the RLS bank |
|      | cycles.                            |          | kick write, including the step at  | schedule table                     |
|      |                                    |          | the marker.                        |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P7   | With all lanes in R0 or MX the     | high     | Lanes in R0, MY, MX and R180 with  | ``make floorplan-check``           |
|      | common pin window is about 24 um   |          | pin fields at their inner ends,    | (checks/floorplan_check.py: lane   |
|      | for about 250 pins, and the clock  |          | facing the band centre (section    | orientations, pin sides, channels, |
|      | pins fall under the SRAM arms.     |          | 11.3).                             | halos) on the placed top.          |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P8   | With the kit's macros (3.12 mm2)   | high     | Halos and channels in the budget.  | ``make count``, ``make floorplan-  |
|      | and 20 um halos the 4-tap die      |          | FIR_TAPS set at the first          | check`` (utilization, die area,    |
|      | needs about 7.2 mm2, and one band  |          | synthesis. SRAM pin edges face at  | aspect) and goal die_area_um2 in   |
|      | channel was 37 um.                 |          | least 40 um (section 11).          | signoff/tfb_top.limits.toml. First |
|      |                                    |          |                                    | synthesis record in runs/: not yet |
|      |                                    |          |                                    | covered.                           |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P9   | Enable registers clocked at a      | high     | Enable registers on the balanced   | Clock tree check of insertion,     |
|      | gate's input tap (2.1 ns) sit 1.6  |          | leaves beside their gates, 5.3 ns  | skew, lane pin spread and gate     |
|      | ns before the leaves, over the 0.8 |          | left for the enable path (section  | enables: not yet covered.          |
|      | ns skew limit.                     |          | 10.4).                             |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P10  | WEN and MEN need up to 0.54 ns of  | low      | Figures corrected (section 10.5).  | Sign-off slack at both corners:    |
|      | setup, DIN and BM up to 0.42 ns of |          | Hold repair at both corners.       | not yet run.                       |
|      | hold (fast) and 0.9 ns (slow).     |          |                                    |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| P11  | The 0.4 ns ADC minimum delay holds | note     | Tap latencies handed off,          | constraints/tfb_top.func.sdc       |
|      | only if the ADC launch is aligned  |          | alignment stated in the            | (delays from the bank's mean       |
|      | to the ADC bank's clock, about 3.9 |          | integration notes.                 | arrival). Tap latency table:       |
|      | ns after the pin.                  |          |                                    | filled after clock tree synthesis. |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R1   | The RLS fits the feedback's own    | high     | Open. A small known probe kick at  | model/test_review.py               |
|      | control law. With small kicks phi  |          | the merge, correlated in the RLS,  | test_case1_taps_half and           |
|      | is about -x(n-1)-x(n-2), e = -D    |          | changes the architecture and needs | test_case1_taps_two, kept as       |
|      | phi/2, and D goes to D/2, D/4 and  |          | its own review before RTL.         | strict expected failures           |
|      | zero. With taps four times larger  |          |                                    |                                    |
|      | D saturates.                       |          |                                    |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R2   | Gating the ADC port bank also      | high     | The adc_turn register is on the    | ``+test=idle_restart`` (alignment  |
|      | stops the turn marker that the     |          | ungated clock. Only the 96 data    | kept over the idle),               |
|      | ungated lane logic needs.          |          | registers are gated (section 5.1). | ``+test=turn_marker``              |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R3   | The covariance word cannot hold P  | high     | Three mantissas with a shared      | model/test_review.py               |
|      | over the range of motion, and      |          | exponent, normalised so that       | test_case3_positive_definite,      |
|      | clipping its elements makes P      |          | forgetting always acts, with a     | test_case3_never_zero,             |
|      | indefinite.                        |          | positive minimum and M12^2 < M11   | test_case3_adapts_after_transient. |
|      |                                    |          | M22 (section 6.4 steps 10 and 11). | model/test_model.py test_update_ap |
|      |                                    |          |                                    | plies_positive_definite_rule.      |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R4   | An asynchronously asserted core    | medium   | Two-stage pclk synchronizer after  | ``+test=reset_handshake``,         |
|      | reset drives the APB response      |          | the core reset synchronizer. Only  | tests/unit/apb_tb.sv. Crossing     |
|      | logic as data.                     |          | its output drives pready, pslverr  | check of sign-off: not yet run.    |
|      |                                    |          | and the withdrawal (section 8.1).  |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R5   | Resuming adaptation pairs old      | medium   | Restart guard of 496 cycles after  | tests/unit/rls_tb.sv (guard and    |
|      | kicks with new motion.             |          | each start of the RLS region.      | restart counts),                   |
|      |                                    |          | Kicks captured, updates suppressed | ``+test=adapt_switch``             |
|      |                                    |          | (section 6.5).                     |                                    |
+------+------------------------------------+----------+------------------------------------+------------------------------------+
| R6   | A moved turn marker leaves history | high     | Realignment clears history valid,  | ``+test=turn_marker``,             |
|      | valid and breaks the SRAM address  |          | cancels writes in flight, drops    | tests/unit/lane_tb.sv,             |
|      | separation.                        |          | matrix writes until valid. The RLS | tests/unit/rls_tb.sv               |
|      |                                    |          | writes back only if the lane still |                                    |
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
