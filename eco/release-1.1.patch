diff --git a/model/beam.py b/model/beam.py
index 580c3ce..b258289 100644
--- a/model/beam.py
+++ b/model/beam.py
@@ -71,8 +71,13 @@ class Bunch:
         self.present = True
         self.live = [True, True]
 
+        # ADC noise read while the bucket is empty, rms LSB
+        self.empty_noise = 0.0
+
     def sample(self):
         if not self.present:
+            if self.empty_noise:
+                return tuple(adc(self.random.gauss(0.0, self.empty_noise)) for _ in range(2))
             return (0, 0)
         return tuple(adc(self.position[plane]) if self.live[plane] else 0 for plane in range(2))
 
@@ -125,7 +130,7 @@ class SlotLoop:
     # valid from turn 3 and the LFSR stepping once per valid cycle.
 
     def __init__(self, bunch, taps, lane=0, slot=5, matrix=tfb.IDENTITY, probe=32, forget=10,
-                 limit=(2047, 2047), gains=(16384, 16384), word=None):
+                 limit=(2047, 2047), gains=(16384, 16384), word=None, motion_floor=16):
         self.bunch = bunch
         self.taps = taps
         self.lane = lane
@@ -136,6 +141,7 @@ class SlotLoop:
         self.limit = list(limit)
         self.gains = gains
         self.word = word or tfb.CovarianceWord()
+        self.motion_floor = motion_floor
         self.history = []
         self.turn = 0
         self.record = SlotRecord()
@@ -193,13 +199,17 @@ class SlotLoop:
         if not self.word.flag:
             record.skips["flag"] += 1
             return
-        result = tfb.rls_update(self.word, phi, self.matrix, self.probe, self.forget, state)
-        if result.written:
-            self.word = result.word
-            self.matrix = result.matrix
+        if tfb.below_floor(phi, tfb.floor_used(self.motion_floor, self.probe)):
+            status = "motion"
         else:
-            record.skips[result.status] += 1
-        record.updates.append(UpdateRecord(self.turn, self.matrix, result.status, self.word.exponent,
+            result = tfb.rls_update(self.word, phi, self.matrix, self.probe, self.forget, state)
+            status = result.status
+            if result.written:
+                self.word = result.word
+                self.matrix = result.matrix
+        if status != "written":
+            record.skips[status] += 1
+        record.updates.append(UpdateRecord(self.turn, self.matrix, status, self.word.exponent,
                                            self.word.mantissas))
 
     def run(self, turns, measure_from=0, events=None):
diff --git a/model/convergence.py b/model/convergence.py
index bad329a..78f08a2 100644
--- a/model/convergence.py
+++ b/model/convergence.py
@@ -78,6 +78,7 @@ class Case:
     limit: int = 2047
     turns: int = TURNS
     slot: int = SLOT
+    motion_floor: int = 16
 
     @property
     def name(self):
@@ -120,7 +121,7 @@ def run_case(case):
     taps = beam.q14_taps(TAPS[case.taps])
     loop = beam.SlotLoop(beam.Bunch(response, case.seed), taps, lane=LANE, slot=case.slot,
                          matrix=STARTS[case.start], probe=case.probe, forget=case.forget,
-                         limit=(case.limit, case.limit))
+                         limit=(case.limit, case.limit), motion_floor=case.motion_floor)
     largest = 0
     for _ in range(case.turns):
         loop.step(SETTLED_FROM)
diff --git a/model/review_cases.py b/model/review_cases.py
index 81d5898..3ff415b 100644
--- a/model/review_cases.py
+++ b/model/review_cases.py
@@ -15,11 +15,13 @@ RESPONSE = convergence.RESPONSES["coupled"]
 TAPS = (-0.5, -0.5)
 PROBE = 32
 FORGET = 10
+MOTION_FLOOR = 16
 
 
-def slot_loop(response, start, taps, seed=1, limit=2047):
+def slot_loop(response, start, taps, seed=1, limit=2047, motion_floor=MOTION_FLOOR):
     return beam.SlotLoop(beam.Bunch(response, seed), beam.q14_taps(taps), lane=convergence.LANE,
-                         slot=convergence.SLOT, matrix=start, probe=PROBE, forget=FORGET, limit=(limit, limit))
+                         slot=convergence.SLOT, matrix=start, probe=PROBE, forget=FORGET, limit=(limit, limit),
+                         motion_floor=motion_floor)
 
 
 def errors_from(updates, response, first_turn=0):
@@ -86,7 +88,9 @@ V3_WINDOWS = {
     "loss": (8000, 12000),
     "dead plane": (8000, 12000),
     "empty slot": (0, 8000),
+    "empty slot, ADC noise": (0, 8000),
 }
+V3_EMPTY_NOISE = 2.0
 # Allowed drift of any D entry from its value before the window, Q2.10
 V3_DRIFT = 256
 
@@ -103,13 +107,15 @@ def set_vertical(live):
     return apply
 
 
-def case_v3(kind, seed=1):
+def case_v3(kind, seed=1, motion_floor=MOTION_FLOOR):
     start, end = V3_WINDOWS[kind]
     if kind == "dead plane":
         events = {start: set_vertical(False), end: set_vertical(True)}
     else:
         events = {start: set_presence(False), end: set_presence(True)}
-    loop = slot_loop(RESPONSE, tfb.IDENTITY, TAPS, seed)
+    loop = slot_loop(RESPONSE, tfb.IDENTITY, TAPS, seed, motion_floor=motion_floor)
+    if kind == "empty slot, ADC noise":
+        loop.bunch.empty_noise = V3_EMPTY_NOISE
     record = loop.run(TURNS, events=events)
 
     before = [update.matrix for update in record.updates if update.turn < start]
@@ -144,11 +150,11 @@ def case_guards(seed=1):
     return record, convergence.settle_turn(errors), errors[-1][1]
 
 
-def case_covariance(seed=1):
+def case_covariance(seed=1, motion_floor=MOTION_FLOOR):
     # Normal operation, a beam loss long enough to reach the exponent bound
     # and the return
     events = {6000: set_presence(False), 20000: set_presence(True)}
-    loop = slot_loop(RESPONSE, tfb.IDENTITY, TAPS, seed)
+    loop = slot_loop(RESPONSE, tfb.IDENTITY, TAPS, seed, motion_floor=motion_floor)
     return loop.run(30000, events=events).updates
 
 
diff --git a/model/test_convergence.py b/model/test_convergence.py
index 94eea11..a251f32 100644
--- a/model/test_convergence.py
+++ b/model/test_convergence.py
@@ -13,31 +13,31 @@ import tfb_model as tfb
 # Measured with seed 1, lane 0, slot 4, 24000 turns
 UNSTABLE_START = {
     "coupled | saturated | -0.5/-0.5":
-        "start D grows the motion by 1.57 per turn, the ADC saturates and the error is 1.762 "
+        "start D grows the motion by 1.57 per turn, the ADC saturates and the error is 2.217 "
         "after 24000 turns",
     "diag(1, -1) | I | -0.5/-0.5":
         "start D inverts the vertical plane (growth 1.31 per turn), the ADC saturates and the "
-        "error is 2.013 after 24000 turns",
+        "error is 1.781 after 24000 turns",
     "diag(1, -1) | I | -0.3/-0.3":
         "start D inverts the vertical plane (growth 1.21 per turn), the ADC saturates and the "
-        "error is 2.238 after 24000 turns",
+        "error is 1.879 after 24000 turns",
     "diag(1, -1) | I | -0.5/-0.25":
         "start D inverts the vertical plane (growth 1.27 per turn), the ADC saturates and the "
-        "error is 1.533 after 24000 turns",
+        "error is 1.803 after 24000 turns",
     "diag(1, -1) | saturated | -0.5/-0.5":
-        "start D grows the motion by 1.38 per turn, the ADC saturates and the error is 1.370 "
+        "start D grows the motion by 1.38 per turn, the ADC saturates and the error is 2.414 "
         "after 24000 turns",
     "diag(1, -1) | saturated | -0.3/-0.3":
-        "start D grows the motion by 1.29 per turn. The loop recovers (A/rms 1.43) but the "
-        "error is still 0.573 after 24000 turns",
+        "start D grows the motion by 1.29 per turn. The loop recovers (A/rms 2.04), but D "
+        "stays within 5% only from turn 16260, after the 16000 turns allowed (final error 0.021)",
     "diag(1, -1) | saturated | -0.5/-0.25":
-        "start D grows the motion by 1.32 per turn. The loop recovers (A/rms 1.94) but the "
-        "error is still 0.253 after 24000 turns",
+        "start D grows the motion by 1.32 per turn, the ADC saturates (A/rms 0.03, 1661 updates "
+        "below the motion floor) and the error is 0.878 after 24000 turns",
     "-I | I | -0.5/-0.5":
         "start D inverts both planes (growth 1.69 per turn), the ADC saturates and the error "
-        "is 2.769 after 24000 turns",
+        "is 2.212 after 24000 turns",
     "-I | saturated | -0.5/-0.5":
-        "start D grows the motion by 3.43 per turn, the ADC saturates and the error is 2.149 "
+        "start D grows the motion by 3.43 per turn, the ADC saturates and the error is 1.653 "
         "after 24000 turns",
 }
 DAMPED_START = {}
diff --git a/model/test_model.py b/model/test_model.py
index e4cab04..b4bdd3d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -3,12 +3,14 @@
 # Hand-worked checks of the reference model
 # ----------------------------------------------------------------------------
 
+import hashlib
 import shutil
 from collections import defaultdict
 
 import pytest
 
 import gen_cases
+import convergence
 import tfb_model as tfb
 
 
@@ -84,13 +86,14 @@ def test_register_writes():
     assert config.forget_shift == 15
     config.write(0x00C, 1)
     assert config.forget_shift == 2
-    for address in (0x000, 0x018, 0x020, 0x024, 0x028, 0x02C, 0x030):
+    for address in (0x000, 0x018, 0x020, 0x024, 0x028, 0x02C, 0x030, 0x034):
         config.write(address, 0xFFFFFFFF)
     assert config.forget == 1 and config.probe == 0xA5 and config.limit == [0x456, 0x123]
+    assert config.motion_floor == 16
     with pytest.raises(ValueError):
         config.write(0x240, 1)
     with pytest.raises(ValueError):
-        config.write(0x034, 1)
+        config.write(0x03C, 1)
 
 
 def test_reset_values():
@@ -256,7 +259,9 @@ def stream(turns, lead=600):
 
 
 def adapting_config(**options):
-    settings = dict(fir_taps=2, fb_en=True, adapt_en=True, forget=4, probe=32)
+    # The stream moves by a few LSB per turn, below the reset floor, so the
+    # floor is cleared here to reach the update arithmetic
+    settings = dict(fir_taps=2, fb_en=True, adapt_en=True, forget=4, probe=32, motion_floor=0)
     settings.update(options)
     config = tfb.Config(**settings)
     config.active_taps = [8192, 0, 0, 8192, -4096, 0, 0, -4096] + [0] * 8
@@ -465,6 +470,126 @@ def test_tap_commit_at_slot_zero():
         assert kick == tuple(tfb.round_shift(int(scale * 16384) * value, 14) for value in samples[0])
 
 
+# ----------------------------------------------------------------------------
+# Motion floor
+# ----------------------------------------------------------------------------
+
+@pytest.mark.parametrize("phi, floor, below", [
+    ((15, -15), 16, True), ((-15, 3), 16, True), ((16, 0), 16, False), ((0, -16), 16, False),
+    ((0, 0), 0, False), ((254, -254), 255, True), ((255, 0), 255, False), ((-4095, 0), 255, False),
+])
+def test_below_floor(phi, floor, below):
+    assert tfb.below_floor(phi, floor) == below
+
+
+def test_motion_floor_registers():
+    processor = tfb.Processor(tfb.Config())
+    assert processor.read(0x038) == 16
+    assert processor.read(0x034) == 0
+    processor.write(0x038, 0xFFFFFF07)
+    assert processor.read(0x038) == 7 and processor.config.motion_floor == 7
+    assert processor.guard_until == 0
+
+    processor.skips["motion"] = 9
+    processor.write(0x034, 0xFFFFFFFF)
+    assert processor.read(0x034) == 9
+    processor.skips["motion"] = 2**16 + 3
+    assert processor.read(0x034) == 3
+
+
+def test_floor_skips_flagged_updates():
+    # The stream moves by less than 127 per turn, the floor in use at A = 255
+    processor, _ = tfb.run_stream(adapting_config(motion_floor=255, probe=255), stream(16), trace=True)
+    probes = {}
+    for event in processor.events:
+        if event[0] == "probe":
+            _, turn, lane, slot, _, flag, _ = event
+            probes[(turn, lane, slot)] = flag
+            continue
+        _, turn, lane, slot, status, _ = event
+        if turn < 3:
+            assert status == "valid"
+        elif turn == 3 or not probes[(turn - 1, lane, slot)]:
+            assert status == "flag"
+        else:
+            assert status == "motion"
+    assert processor.updates == 0 and processor.read(0x018) == 0
+    assert processor.read(0x034) == processor.skips["motion"] > 1000
+    assert processor.skips["alpha"] == processor.skips["bound"] == 0
+    assert processor.updates + sum(processor.skips.values()) == 2 * tfb.LANES * tfb.SLOTS
+    assert all(matrix == tfb.IDENTITY for lane in processor.matrix for matrix in lane)
+
+
+def test_flag_counted_before_motion():
+    processor, _ = tfb.run_stream(adapting_config(probe=0, motion_floor=255), stream(12))
+    assert processor.skips["flag"] > 1000
+    assert processor.skips["motion"] == 0 and processor.updates == 0
+
+
+def test_guard_counted_before_motion():
+    write_line = line_of(9, 100)
+    writes = {write_line: [(0x01C, 24)]}
+    processor, _ = tfb.run_stream(adapting_config(motion_floor=255, probe=255), stream(20), trace=True,
+                                  writes=writes)
+    window = range(write_line, write_line + tfb.GUARD_CYCLES)
+    statuses = [event[4] for event in processor.events if event[0] == "update" and event[5] in window]
+    assert statuses == ["guard"] * (tfb.SLOTS // 2)
+    assert processor.skips["motion"] > 0
+
+
+def test_floor_write_without_guard():
+    write_line = line_of(10, 100)
+    writes = {write_line: [(0x038, 0)]}
+    processor, _ = tfb.run_stream(adapting_config(motion_floor=255, probe=255), stream(20), trace=True,
+                                  writes=writes)
+    updates = [(event[5], event[4]) for event in processor.events if event[0] == "update"]
+    before = {status for line, status in updates if line < write_line}
+    after = {status for line, status in updates if line >= write_line}
+    assert "motion" in before and "written" not in before
+    assert "motion" not in after and "written" in after
+    assert processor.skips["guard"] == 0
+
+
+@pytest.mark.parametrize("floor, probe, used", [
+    (16, 32, 16), (16, 20, 10), (16, 0, 0), (0, 255, 0), (255, 255, 127), (255, 1, 0), (7, 15, 7), (8, 15, 7)])
+def test_floor_held_to_half_probe(floor, probe, used):
+    assert tfb.floor_used(floor, probe) == used
+    config = adapting_config(motion_floor=floor, probe=probe)
+    assert tfb.floor_used(config.motion_floor, config.probe) == used
+
+
+# Small probes with the reset floor: the floor in use is A/2, so every case
+# that converges with the floor off converges with it
+@pytest.mark.parametrize("probe", [8, 12, 16, 20])
+def test_small_probe_converges(probe):
+    case = convergence.Case("coupled", "0", "-0.3/-0.3", probe=probe)
+    outcome = convergence.run_case(case)
+    assert outcome.converged, (probe, outcome.turns_to_target, outcome.final_error)
+
+
+# Release 1.0 figures of the committed saturation case
+RELEASE_1_0_SATURATION = {"updates": 1971, "flag": 248, "alpha": 42, "bound": 467}
+RELEASE_1_0_SATURATION_EXPECT = "2564104182b03b8856c434485e9b83877d1e27dbbe52da853d099d225adcf67a"
+
+
+def expect_digest(dac):
+    return hashlib.sha256("".join(f"{word:024X}\n" for word in dac).encode()).hexdigest()
+
+
+def test_floor_zero_is_release_1_0():
+    writes, words, floored, floored_dac = gen_cases.saturation()
+    assert floored.skips["motion"] > 0
+    assert expect_digest(floored_dac) != RELEASE_1_0_SATURATION_EXPECT
+
+    config = tfb.Config.from_writes(writes + [(tfb.ADDR_MOTION_FLOOR, 0)], gen_cases.FIR_TAPS)
+    processor, dac = tfb.run_stream(config, words)
+    counts = {"updates": processor.updates}
+    counts.update({cause: processor.skips[cause] for cause in ("flag", "alpha", "bound")})
+    assert counts == RELEASE_1_0_SATURATION
+    assert processor.skips["motion"] == 0
+    assert expect_digest(dac) == RELEASE_1_0_SATURATION_EXPECT
+
+
 # ----------------------------------------------------------------------------
 # Generated cases
 # ----------------------------------------------------------------------------
diff --git a/model/test_review.py b/model/test_review.py
index ee8c30c..a768b22 100644
--- a/model/test_review.py
+++ b/model/test_review.py
@@ -19,8 +19,8 @@ def converged(figures):
 # ----------------------------------------------------------------------------
 
 @pytest.mark.xfail(strict=True, reason="the reset D = I inverts both planes of the response -1 "
-                   "(growth 1.69 per turn), the ADC saturates (rms motion 911 LSB) and the error "
-                   "is 2.769 after 24000 turns")
+                   "(growth 1.69 per turn), the ADC saturates (rms motion 965 LSB) and the error "
+                   "is 2.212 after 24000 turns")
 def test_case1_taps_half():
     figures = review.case_r1(1)
     assert converged(figures), figures
@@ -28,7 +28,7 @@ def test_case1_taps_half():
 
 @pytest.mark.xfail(strict=True, reason="taps of -2.0 leave the loop unstable even at D = B^-1 "
                    "(growth 1.45 per turn, 3.54 at the reset D), the ADC saturates (rms motion "
-                   "1486 LSB) and the error is 0.535 after 24000 turns")
+                   "1463 LSB) and the error is 0.795 after 24000 turns")
 def test_case1_taps_two():
     figures = review.case_r1(4)
     assert converged(figures), figures
@@ -55,11 +55,9 @@ def v3_figures():
     return {kind: review.case_v3(kind) for kind in review.V3_WINDOWS}
 
 
-V3_BOUND_FAILURES = {
-    "empty slot": "the weak initial prior lies beyond the exponent bound, so the first updates take D "
-                  "to -2048 before the bound acts",
-}
+V3_BOUND_FAILURES = {}
 V3_RETURN_FAILURES = {}
+V3_EMPTY = ("loss", "empty slot", "empty slot, ADC noise")
 
 
 @pytest.mark.parametrize("kind", [
@@ -80,6 +78,22 @@ def test_v3_converges_after_return(v3_figures, kind):
     assert converged(v3_figures[kind]), v3_figures[kind]
 
 
+@pytest.mark.parametrize("kind", V3_EMPTY)
+def test_v3_held_below_floor(v3_figures, kind):
+    figures = v3_figures[kind]
+    start, end = review.V3_WINDOWS[kind]
+    assert figures["statuses"] == {"motion": (end - start) // 8}, figures
+    assert figures["drift"] == 0
+
+
+def test_v3_empty_slot_floor_zero():
+    # FLOOR = 0 gives the release 1.0 figures
+    figures = review.case_v3("empty slot", motion_floor=0)
+    assert figures["statuses"] == {"written": 713, "bound": 287}, figures
+    assert figures["drift"] == figures["largest"] == 2048
+    assert figures["settle"] == 244 and converged(figures)
+
+
 # ----------------------------------------------------------------------------
 # Skip guards and covariance range
 # ----------------------------------------------------------------------------
@@ -95,7 +109,9 @@ def test_guards_act():
 
 
 def test_covariance_normalised():
-    updates = review.case_covariance()
+    # A loss reads exactly 0, so the floor is cleared to let the loss run Q
+    # up to the bound
+    updates = review.case_covariance(motion_floor=0)
     bound = tfb.exponent_bound(review.FORGET, review.PROBE)
     written = [update for update in updates if update.status == "written"]
     assert len(written) > 2000
@@ -154,3 +170,19 @@ def test_v4_no_update_with_feedback_off(v4_run):
     assert all(event[4] == "flag" for event in later)
     assert matrices["end"] == matrices[settled] != matrices[review.V4_PROBE_LINE]
     assert processor.read(tfb.ADDR_UPDATES) == sum(event[4] == "written" for event in updates)
+
+
+# ----------------------------------------------------------------------------
+# Review of the motion floor: one noise sample over the floor
+# ----------------------------------------------------------------------------
+
+@pytest.mark.xfail(strict=True, reason="the floor lowers the rate at which ADC noise reaches an update "
+                   "(9.9e-8 an update at 2 LSB rms, 5.4e-4 at 3 LSB rms), but the first one that passes "
+                   "meets the weak initial prior and moves D by about 1024, with an entry at saturation")
+def test_single_noise_pass_bounded():
+    word = tfb.CovarianceWord()
+    word.hold_probe((1, -1), True)
+    result = tfb.rls_update(word, (16, 0), tfb.IDENTITY, review.PROBE, review.FORGET, 0)
+    assert result.written
+    drift = max(abs(result.matrix[row][col] - tfb.IDENTITY[row][col]) for row in range(2) for col in range(2))
+    assert drift <= review.V3_DRIFT, result.matrix
diff --git a/model/tfb_model.py b/model/tfb_model.py
index 70cffdb..b19aa29 100644
--- a/model/tfb_model.py
+++ b/model/tfb_model.py
@@ -18,8 +18,9 @@ ADDR_KICK_LIMIT = 0x010
 ADDR_COMMIT = 0x014
 ADDR_UPDATES = 0x018
 ADDR_PROBE = 0x01C
-SKIP_CAUSES = ("guard", "valid", "flag", "alpha", "bound")
+SKIP_CAUSES = ("guard", "valid", "flag", "alpha", "bound", "motion")
 ADDR_SKIP = {cause: 0x020 + 4 * index for index, cause in enumerate(SKIP_CAUSES)}
+ADDR_MOTION_FLOOR = 0x038
 READ_ONLY = (0x000, ADDR_UPDATES) + tuple(ADDR_SKIP.values())
 
 
@@ -65,6 +66,7 @@ class Config:
     adapt_en: bool = False
     forget: int = 10
     probe: int = 0
+    motion_floor: int = 16
     limit: list = field(default_factory=lambda: [2047, 2047])
     gains: list = field(default_factory=lambda: [[16384, 16384] for _ in range(LANES)])
     shadow_taps: list = field(default_factory=lambda: [0] * 16)
@@ -84,6 +86,8 @@ class Config:
                 self.commit()
         elif address == ADDR_PROBE:
             self.probe = data & 0xFF
+        elif address == ADDR_MOTION_FLOOR:
+            self.motion_floor = data & 0xFF
         elif 0x100 <= address < 0x100 + 4 * LANES:
             lane = (address - 0x100) // 4
             self.gains[lane] = [to_signed(data, 16), to_signed(data >> 16, 16)]
@@ -267,6 +271,15 @@ class UpdateResult:
         return self.status == "written"
 
 
+def floor_used(floor, probe):
+    # Held to A/2, so that a present bunch's probe response stays above it
+    return min(floor, probe >> 1)
+
+
+def below_floor(phi, floor):
+    return abs(phi[0]) < floor and abs(phi[1]) < floor
+
+
 def rls_update(word, phi, matrix, probe, forget, dither):
     # Skipped updates return the word and matrix unchanged, with the
     # intermediates computed so far
@@ -395,6 +408,8 @@ class Processor:
             return self.updates & 0xFFFFFFFF
         if address == ADDR_PROBE:
             return config.probe
+        if address == ADDR_MOTION_FLOOR:
+            return config.motion_floor
         for cause, skip_address in ADDR_SKIP.items():
             if address == skip_address:
                 return self.skips[cause] & 0xFFFF
@@ -434,6 +449,8 @@ class Processor:
             status = "valid"
         elif not word.flag:
             status = "flag"
+        elif below_floor(observation.phi, floor_used(config.motion_floor, config.probe)):
+            status = "motion"
         else:
             result = rls_update(word, observation.phi, observation.matrix, config.probe,
                                 config.forget_shift, dither)
diff --git a/rtl/tfb_top.sv b/rtl/tfb_top.sv
index c6c9700..14585d3 100644
--- a/rtl/tfb_top.sv
+++ b/rtl/tfb_top.sv
@@ -75,12 +75,13 @@ module tfb_top (
   logic         rls_init_done;
   logic         rls_busy;
   logic         update_done;
-  logic [4:0]   update_skip;
+  logic [5:0]   update_skip;
 
   logic         fb_en;
   logic         adapt_en;
   logic [3:0]   forget_k;
   logic [7:0]   probe_a;
+  logic [7:0]   motion_floor;
   logic         probe_write;
   logic [10:0]  limit_h;
   logic [10:0]  limit_v;
@@ -275,6 +276,7 @@ module tfb_top (
     .adapt_en     (adapt_en),
     .forget_k     (forget_k),
     .probe_a      (probe_a),
+    .motion_floor (motion_floor),
     .probe_write  (probe_write),
     .lfsr         (lfsr),
     .probe_record (probe_record),
@@ -369,6 +371,7 @@ module tfb_top (
     .adapt_en         (adapt_en),
     .forget_k         (forget_k),
     .probe_a          (probe_a),
+    .motion_floor     (motion_floor),
     .probe_write      (probe_write),
     .limit_h          (limit_h),
     .limit_v          (limit_v),
diff --git a/rtl/top_apb.sv b/rtl/top_apb.sv
index f9c8212..8fb26b9 100644
--- a/rtl/top_apb.sv
+++ b/rtl/top_apb.sv
@@ -79,6 +79,7 @@ module top_apb #(
   assign word     = paddr[11:2];
   assign hit_id   = (word == 10'h000);
   assign hit_core = (word >= 10'h001 && word <= 10'h00C)
+                  | (word == 10'h00D || word == 10'h00E)
                   | (word[9:2] == 8'h10)
                   | (word[9:4] == 6'h08 && int'(word[3:0]) < TAPS);
 
diff --git a/rtl/top_cdc.sv b/rtl/top_cdc.sv
index ec2261e..b05de7b 100644
--- a/rtl/top_cdc.sv
+++ b/rtl/top_cdc.sv
@@ -22,11 +22,12 @@ module top_cdc #(
   input  logic        rls_busy,
   input  logic        rls_clock_on,
   input  logic        update_done,
-  input  logic [4:0]  update_skip,
+  input  logic [5:0]  update_skip,
   output logic        fb_en,
   output logic        adapt_en,
   output logic [3:0]  forget_k,
   output logic [7:0]  probe_a,
+  output logic [7:0]  motion_floor,
   output logic        probe_write,
   output logic [10:0] limit_h,
   output logic [10:0] limit_v,
@@ -131,6 +132,8 @@ module top_cdc #(
   logic                hit_updates;
   logic                hit_probe;
   logic                hit_skip;
+  logic                hit_skip_motion;
+  logic                hit_floor;
   logic                hit_gain;
   logic                hit_tap;
   logic [1:0]          gain_index;
@@ -145,6 +148,8 @@ module top_cdc #(
   assign hit_updates = (access_addr == 10'h006);
   assign hit_probe   = (access_addr == 10'h007);
   assign hit_skip    = (access_addr >= 10'h008) && (access_addr <= 10'h00C);
+  assign hit_skip_motion = (access_addr == 10'h00D);
+  assign hit_floor       = (access_addr == 10'h00E);
   assign hit_gain    = (access_addr[9:2] == 8'h10);
   // Offsets past the last tap hit nothing, so they read 0 and write nowhere
   assign hit_tap     = (access_addr[9:4] == 6'h08) && (32'(tap_index) < TAPS);
@@ -167,23 +172,26 @@ module top_cdc #(
   logic [3:0]  marker_clear;
   logic [31:0] updates;
   logic [15:0] skips [5];
+  logic [15:0] skip_motion;
 
   // A lane pulse in the same cycle as a W1C clear sets the bit again
   assign marker_clear = (write_now & hit_status) ? access_wdata[11:8] : 4'd0;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      fb_en      <= 1'b0;
-      adapt_en   <= 1'b0;
-      forget_k   <= 4'd10;
-      probe_a    <= 8'd0;
-      limit_h    <= 11'd2047;
-      limit_v    <= 11'd2047;
-      marker_err <= '0;
-      updates    <= '0;
-      skips      <= '{default: '0};
-      init_done  <= 1'b0;
-      cfg_run    <= 1'b0;
+      fb_en        <= 1'b0;
+      adapt_en     <= 1'b0;
+      forget_k     <= 4'd10;
+      probe_a      <= 8'd0;
+      motion_floor <= 8'd16;
+      limit_h      <= 11'd2047;
+      limit_v      <= 11'd2047;
+      marker_err   <= '0;
+      updates      <= '0;
+      skips        <= '{default: '0};
+      skip_motion  <= '0;
+      init_done    <= 1'b0;
+      cfg_run      <= 1'b0;
     end else begin
       if (write_now && hit_ctrl) begin
         fb_en    <= access_wdata[0];
@@ -199,9 +207,13 @@ module top_cdc #(
       if (write_now && hit_probe) begin
         probe_a <= access_wdata[7:0];
       end
+      if (write_now && hit_floor) begin
+        motion_floor <= access_wdata[7:0];
+      end
       for (int cause = 0; cause < 5; cause++) begin
         skips[cause] <= skips[cause] + {15'd0, update_skip[cause]};
       end
+      skip_motion <= skip_motion + {15'd0, update_skip[5]};
       marker_err <= (marker_err & ~marker_clear) | lane_marker_err;
       updates    <= updates + {31'd0, update_done};
       init_done  <= (&lane_init_done) & rls_init_done;
@@ -275,29 +287,41 @@ module top_cdc #(
   // COMMIT_BUSY is the lanes' own flag. It is up within three cycles of the
   // commit pulse, well before the handshake can bring the next access.
   logic [31:0] status_value;
+  logic [31:0] register_value;
 
   assign status_value = {20'd0, marker_err, 1'b0, rls_clock_on, (|lane_commit_busy), hist_valid, init_done};
 
   always_comb begin
-    read_value = '0;
+    register_value = '0;
     if (hit_ctrl) begin
-      read_value = {30'd0, adapt_en, fb_en};
+      register_value = {30'd0, adapt_en, fb_en};
     end else if (hit_status) begin
-      read_value = status_value;
+      register_value = status_value;
     end else if (hit_forget) begin
-      read_value = {28'd0, forget_k};
+      register_value = {28'd0, forget_k};
     end else if (hit_limit) begin
-      read_value = {5'd0, limit_v, 5'd0, limit_h};
+      register_value = {5'd0, limit_v, 5'd0, limit_h};
     end else if (hit_updates) begin
-      read_value = updates;
+      register_value = updates;
     end else if (hit_probe) begin
-      read_value = {24'd0, probe_a};
+      register_value = {24'd0, probe_a};
     end else if (hit_skip) begin
-      read_value = {16'd0, skips[skip_index]};
+      register_value = {16'd0, skips[skip_index]};
     end else if (hit_gain) begin
-      read_value = {gain_v[gain_index], gain_h[gain_index]};
+      register_value = {gain_v[gain_index], gain_h[gain_index]};
     end else if (hit_tap) begin
-      read_value = {16'd0, tap[tap_index]};
+      register_value = {16'd0, tap[tap_index]};
+    end
+  end
+
+  // Registers of release 1.1 ahead of the others
+  always_comb begin
+    if (hit_floor) begin
+      read_value = {24'd0, motion_floor};
+    end else if (hit_skip_motion) begin
+      read_value = {16'd0, skip_motion};
+    end else begin
+      read_value = register_value;
     end
   end
 
diff --git a/rtl/top_rls.sv b/rtl/top_rls.sv
index 37bd1fc..eeea7ae 100644
--- a/rtl/top_rls.sv
+++ b/rtl/top_rls.sv
@@ -9,6 +9,7 @@ module top_rls (
   input  logic         adapt_en,
   input  logic [3:0]   forget_k,
   input  logic [7:0]   probe_a,
+  input  logic [7:0]   motion_floor,
   input  logic         probe_write,
   input  logic [15:0]  lfsr,
   input  logic [2:0]   probe_record,
@@ -27,7 +28,7 @@ module top_rls (
   output logic         init_done,
   output logic         busy,
   output logic         update_done,
-  output logic [4:0]   update_skip
+  output logic [5:0]   update_skip
 );
 
   localparam logic [8:0]  LAST_SLOT     = 9'd495;
@@ -35,15 +36,17 @@ module top_rls (
   localparam logic [60:0] INITIAL_STATE = {5'd3, 14'd4096, 14'd0, 14'd0, 14'd4096};
   localparam int          COMMIT_STAGE  = 30;
 
-  // Skip causes in counting order. update_skip carries them one-hot in
-  // the same order, from bit 0.
+  // Skip causes. update_skip carries them one-hot from bit 0 in the order
+  // of the SKIP_ counters, motion last, while the pipeline tests motion
+  // right after the flag.
   typedef enum logic [2:0] {
     CAUSE_NONE,
     CAUSE_GUARD,
     CAUSE_VALID,
     CAUSE_FLAG,
     CAUSE_ALPHA,
-    CAUSE_BOUND
+    CAUSE_BOUND,
+    CAUSE_MOTION
   } cause_t;
 
   // --------------------------------------------------------------------------
@@ -237,6 +240,7 @@ module top_rls (
   logic [8:0]            slot_pipe  [1:COMMIT_STAGE];
   logic [2:1]            capture_valid;
   logic                  flag_clear;
+  logic                  motion_low;
   logic                  alpha_low;
   logic                  bound_low;
 
@@ -261,6 +265,8 @@ module top_rls (
     end
     if (cause[4] == CAUSE_NONE && flag_clear)
       cause[5] <= CAUSE_FLAG;
+    else if (cause[4] == CAUSE_NONE && motion_low)
+      cause[5] <= CAUSE_MOTION;
     if (cause[8] == CAUSE_NONE && alpha_low)
       cause[9] <= CAUSE_ALPHA;
     if (cause[26] == CAUSE_NONE && bound_low)
@@ -299,6 +305,30 @@ module top_rls (
       amplitude_pipe[stage] <= amplitude_pipe[stage-1];
   end
 
+  // --------------------------------------------------------------------------
+  // Motion floor
+  // --------------------------------------------------------------------------
+
+  // Both planes below the floor in use when the update started. The floor
+  // is held to A/2 at most, so that a present bunch's probe response stays
+  // above it whatever A is programmed.
+  logic [12:0] motion_h;
+  logic [12:0] motion_v;
+  logic [7:0]  floor_used;
+  logic        motion_low_pipe [1:4];
+
+  assign motion_h   = phi_h_in[12] ? 13'(-phi_h_in) : phi_h_in;
+  assign motion_v   = phi_v_in[12] ? 13'(-phi_v_in) : phi_v_in;
+  assign floor_used = (motion_floor < (probe_a >> 1)) ? motion_floor : (probe_a >> 1);
+
+  always_ff @(posedge clk) begin
+    motion_low_pipe[1] <= (motion_h < 13'(floor_used)) && (motion_v < 13'(floor_used));
+    for (int stage = 2; stage <= 4; stage++)
+      motion_low_pipe[stage] <= motion_low_pipe[stage-1];
+  end
+
+  assign motion_low = motion_low_pipe[4];
+
   // --------------------------------------------------------------------------
   // Stage 4, covariance word of the lane
   // --------------------------------------------------------------------------
@@ -646,7 +676,7 @@ module top_rls (
   logic       history_kept;
   cause_t     cause_final;
   logic       commit;
-  logic [4:0] skip_now;
+  logic [5:0] skip_now;
   logic [3:0] writeback_request;
   logic [3:0] matrix_load;
 
@@ -659,12 +689,13 @@ module top_rls (
   assign skip_now[2] = token[COMMIT_STAGE] & (cause_final == CAUSE_FLAG) & history_kept;
   assign skip_now[3] = token[COMMIT_STAGE] & (cause_final == CAUSE_ALPHA) & history_kept;
   assign skip_now[4] = token[COMMIT_STAGE] & (cause_final == CAUSE_BOUND) & history_kept;
+  assign skip_now[5] = token[COMMIT_STAGE] & (cause_final == CAUSE_MOTION) & history_kept;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       mtx_we      <= 4'd0;
       update_done <= 1'b0;
-      update_skip <= 5'd0;
+      update_skip <= 6'd0;
     end else begin
       mtx_we      <= writeback_request;
       update_done <= commit;
