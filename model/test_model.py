# ----------------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import hashlib
import shutil
from collections import defaultdict

import pytest

import gen_cases
import convergence
import tfb_model as tfb


# ----------------------------------------------------------------------------
# Rounding and saturation
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("value, bits, expected", [
    (5, 1, 3), (-5, 1, -2), (6, 2, 2), (-6, 2, -1), (7, 2, 2), (-7, 2, -2), (-9, 2, -2), (9, 0, 9),
])
def test_round_half_up(value, bits, expected):
    assert tfb.round_shift(value, bits) == expected


@pytest.mark.parametrize("value, width, expected", [
    (2047, 12, 2047), (2048, 12, 2047), (-2048, 12, -2048), (-2049, 12, -2048), (40000, 16, 32767),
])
def test_saturation(value, width, expected):
    assert tfb.sat(value, width) == expected


# ----------------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("sample, gain, expected", [
    (1000, 16384, 1000), (1000, 24576, 1500), (1500, 24576, 2047),
    (3, 8192, 2), (-3, 8192, -1), (-2048, -32768, 2047), (2047, -32768, -2048),
])
def test_gained_sample(sample, gain, expected):
    assert tfb.gained_sample(sample, gain) == expected


def test_fir_two_taps():
    taps = [[[8192, 0], [0, 16384]], [[-4096, 2048], [0, 0]]]
    turns = [(100, -40), (10, 50)]
    assert tfb.fir_output(taps, turns) == (54, -40)


def test_fir_saturates():
    taps = [[[32767, 32767], [-32768, -32768]]] * 2
    turns = [(2047, 2047), (2047, 2047)]
    assert tfb.fir_output(taps, turns) == (2047, -2048)


def test_decouple():
    assert tfb.decouple(((1024, 512), (-256, 2047)), (54, -40)) == (34, -93)
    assert tfb.decouple(((2047, 2047), (-2048, -2048)), (2047, 2047)) == (2047, -2048)


def test_kick_limit():
    assert tfb.limit_kick((2000, -2000), (1500, 37)) == (1500, -37)
    assert tfb.limit_kick((-12, 30), (1500, 37)) == (-12, 30)


# ----------------------------------------------------------------------------
# Registers and words
# ----------------------------------------------------------------------------

def test_register_writes():
    config = tfb.Config.from_writes([(0x104, 0xC0004000), (0x214, 0x8000), (0x010, 0x01230456),
                                     (0x00C, 0), (0x01C, 0x1A5), (0x004, 3)], fir_taps=4)
    assert config.gains[1] == [16384, -16384]
    assert config.shadow_taps[5] == -32768 and config.active_taps[5] == 0
    assert config.limit == [0x456, 0x123]
    assert config.forget_shift == 2
    assert config.probe == 0xA5
    assert config.feedback_limit == [0x456 - 0xA5, 0x123 - 0xA5]
    assert config.fb_en and config.adapt_en
    config.write(0x014, 1)
    assert config.taps[1][0][1] == -32768
    config.write(0x00C, 15)
    assert config.forget_shift == 15
    config.write(0x00C, 1)
    assert config.forget_shift == 2
    for address in (0x000, 0x018, 0x020, 0x024, 0x028, 0x02C, 0x030, 0x034):
        config.write(address, 0xFFFFFFFF)
    assert config.forget == 1 and config.probe == 0xA5 and config.limit == [0x456, 0x123]
    assert config.motion_floor == 16
    with pytest.raises(ValueError):
        config.write(0x240, 1)
    with pytest.raises(ValueError):
        config.write(0x03C, 1)


def test_reset_values():
    processor = tfb.Processor(tfb.Config())
    assert processor.read(0x00C) == 10 and processor.config.forget_shift == 10
    assert processor.read(0x01C) == 0
    assert processor.read(0x010) == 0x07FF07FF
    assert [processor.read(address) for address in (0x018, 0x020, 0x024, 0x028, 0x02C, 0x030)] == [0] * 6


def test_counters_wrap():
    processor = tfb.Processor(tfb.Config())
    processor.updates = 2**32 + 5
    processor.skips["alpha"] = 2**16 + 3
    assert processor.read(0x018) == 5
    assert processor.read(0x02C) == 3


def test_covariance_word_layout():
    assert tfb.CovarianceWord().pack() == 0x0340_0000_0000_1000
    word = tfb.CovarianceWord(8191, -8192, -1, 1, 31, 1, 0, True)
    assert word.pack() == 0xBF00_07FF_F800_1FFF
    assert tfb.CovarianceWord.unpack(word.pack()) == word
    word = tfb.CovarianceWord(-4096, 4096, 0, -1, 0, 0, 1, False)
    assert tfb.CovarianceWord.unpack(word.pack()) == word
    assert word.signs == (1, -1)


# ----------------------------------------------------------------------------
# Probe sequence
# ----------------------------------------------------------------------------

def test_lfsr_steps():
    assert tfb.lfsr_next(0xACE1) == 0x59C3
    assert tfb.lfsr_next(0x59C3) == 0xB387
    assert tfb.lfsr_sequence(3) == [0xACE1, 0x59C3, 0xB387]


def test_lfsr_period():
    state = tfb.lfsr_next(tfb.LFSR_SEED)
    steps = 1
    while state != tfb.LFSR_SEED:
        state = tfb.lfsr_next(state)
        steps += 1
    assert steps == 65535


@pytest.mark.parametrize("state, signs", [
    (0xACE1, (-1, 1)), (0x59C3, (-1, -1)), (0x0100, (1, -1)), (0x0000, (1, 1)),
])
def test_probe_signs(state, signs):
    assert tfb.probe_signs(state) == signs


def test_merge_kick():
    assert tfb.merge_kick((2000, -2000), (1500, 37), 32, None) == (1468, -5)
    assert tfb.merge_kick((2000, -2000), (1500, 37), 32, (1, -1)) == (1500, -37)
    assert tfb.merge_kick((-12, 3), (1500, 37), 32, (-1, 1)) == (-44, 35)
    assert tfb.merge_kick((700, -9), (30, 37), 32, None) == (0, -5)


# ----------------------------------------------------------------------------
# RLS update
# ----------------------------------------------------------------------------

def test_update_from_initial_word():
    word = tfb.CovarianceWord(flag=True)
    result = tfb.rls_update(word, (40, 0), tfb.IDENTITY, 32, 10, 0)
    assert result.status == "written"
    assert result.b == (4096, 4096) and result.a == (163840, 0) and result.g == 163840
    assert result.den == 229312 and result.msb == 17 and result.rm == 37459
    assert result.h == (9365, 9365)
    assert result.error == (-8, 32)
    assert result.matrix == ((877, -147), (585, 1609))
    assert result.t == (1169, -2927, 0, 4096)
    assert result.w == (1170, -2930, 0, 4100)
    assert result.word.mantissas == (1170, -2930, 0, 4100) and result.word.exponent == 3
    assert result.word.flag and result.word.signs == (1, 1)


def test_update_dither():
    word = tfb.CovarianceWord(flag=True)
    result = tfb.rls_update(word, (40, 0), tfb.IDENTITY, 32, 10, 0xFFFF)
    assert result.matrix == ((878, -146), (586, 1610))
    assert result.w == (1171, -2929, 0, 4100)


def test_update_held_signs():
    word = tfb.CovarianceWord(sign_h=1, flag=True)
    result = tfb.rls_update(word, (40, 0), tfb.IDENTITY, 32, 10, 0)
    assert result.b == (-4096, 4096) and result.g == -163840
    assert result.error == (-72, 32)


def test_update_alpha_skip():
    # E = 5 is above the initial word, so the alpha test skips
    word = tfb.CovarianceWord(4096, 0, 0, 4096, 5, 0, 0, True)
    result = tfb.rls_update(word, (-80, 0), tfb.IDENTITY, 32, 10, 0)
    assert result.status == "alpha" and result.den == -65792
    assert result.word is word and result.matrix == tfb.IDENTITY


def test_update_bound_skip():
    # Negative alpha is used, but the right shift would take E below 14
    word = tfb.CovarianceWord(4096, 0, 0, 4096, 5, 0, 0, True)
    result = tfb.rls_update(word, (-120, 0), tfb.IDENTITY, 32, 10, 0)
    assert result.den == -229632 and result.msb == 17 and result.rm == 37407
    assert result.h == (-9352, -9352)
    assert result.t == (-4672, -8768, 0, 4096)
    assert result.w == (-4677, -8777, 0, 4100)
    assert result.shift == 1
    assert result.status == "bound" and result.word is word and result.matrix == tfb.IDENTITY


def test_weak_word_bound_at_zero():
    # The same step from the initial word is deferred. Once 15 have been
    # deferred it is written, and only E below 0 is skipped.
    word = tfb.CovarianceWord(flag=True)
    result = tfb.rls_update(word, (-30, 0), tfb.IDENTITY, 32, 10, 0)
    assert result.den == -57408 and result.shift == 1
    assert result.status == "written" and result.deferred and result.word.m21 == 1
    word = tfb.CovarianceWord(4096, 0, 15, 4096, 3, 0, 0, True)
    result = tfb.rls_update(word, (-30, 0), tfb.IDENTITY, 32, 10, 0)
    assert result.den == -57858 and result.shift == 1
    assert result.status == "written" and not result.deferred and result.word.exponent == 2
    assert result.word.mantissas == (-2320, -4354, 7, 2050)
    word = tfb.CovarianceWord(4096, 0, 0, 4096, 0, 0, 0, True)
    result = tfb.rls_update(word, (-4, 0), tfb.IDENTITY, 32, 10, 0)
    assert result.shift == 1 and result.status == "bound"


@pytest.mark.parametrize("exponent, status, mantissas, new_exponent", [
    (15, "written", (4098, 0, 0, 4098), 14),
    (14, "bound", (8190, 0, 0, 8190), 14),
])
def test_exponent_bound(exponent, status, mantissas, new_exponent):
    assert tfb.exponent_bound(10, 32) == 14
    word = tfb.CovarianceWord(8190, 0, 0, 8190, exponent, 0, 0, True)
    result = tfb.rls_update(word, (0, 0), tfb.IDENTITY, 32, 10, 0)
    assert result.w == (8197, 0, 0, 8197)
    assert result.status == status
    assert result.word.mantissas == mantissas and result.word.exponent == new_exponent


def test_forgetting_at_small_exponent():
    # 2^c >>> k is 0 once k exceeds c
    word = tfb.CovarianceWord(4096, 0, 0, 4096, 0, 0, 0, True)
    result = tfb.rls_update(word, (0, 0), tfb.IDENTITY, 1, 15, 0)
    assert result.den == 8192
    result = tfb.rls_update(word, (0, 0), tfb.IDENTITY, 1, 12, 0)
    assert result.den == 8190


@pytest.mark.parametrize("w, exponent, mantissas, new_exponent", [
    ((1170, -2930, 0, 4100), 3, (1170, -2930, 0, 4100), 3),
    ((300, -50, 0, 200), 12, (4800, -800, 0, 3200), 16),
    ((300, -50, 0, 200), 30, (600, -100, 0, 400), 31),
    ((0, 0, 0, 0), 20, (0, 0, 0, 0), 31),
    ((8192, 3, -3, 0), 5, (4096, 1, -2, 0), 4),
    ((-8193, 5, 0, 0), 9, (-4097, 2, 0, 0), 8),
    ((-8192, 0, 0, 0), 9, (-4096, 0, 0, 0), 8),
    ((40000, 0, 0, -1), 9, (5000, 0, 0, -1), 6),
])
def test_normalise(w, exponent, mantissas, new_exponent):
    result, result_exponent, _ = tfb.normalise(w, exponent)
    assert (result, result_exponent) == (mantissas, new_exponent)


# ----------------------------------------------------------------------------
# Stream behaviour
# ----------------------------------------------------------------------------

def stream(turns, lead=600):
    words = [0] * lead
    for turn in range(turns):
        for slot in range(tfb.SLOTS):
            samples = [(100 + 3 * lane + (slot % 7) * (turn % 5) - 20, -50 + lane + (slot % 5) * (turn % 3))
                       for lane in range(tfb.LANES)]
            words.append(tfb.pack_adc(slot == 0, samples))
    return words


def adapting_config(**options):
    # The stream moves by a few LSB per turn, below the reset floor, so the
    # floor is cleared here to reach the update arithmetic
    settings = dict(fir_taps=2, fb_en=True, adapt_en=True, forget=4, probe=32, motion_floor=0)
    settings.update(options)
    config = tfb.Config(**settings)
    config.active_taps = [8192, 0, 0, 8192, -4096, 0, 0, -4096] + [0] * 8
    return config


def line_of(turn, slot, lead=600):
    return lead + turn * tfb.SLOTS + slot


LFSR_STATES = tfb.lfsr_sequence(16 * tfb.SLOTS)


def lfsr_at(turn, slot):
    # The LFSR steps once per cycle with a valid observation, from turn 3
    return LFSR_STATES[(turn - 3) * tfb.SLOTS + slot]


def test_history_valid_from_turn_three():
    config = tfb.Config(fir_taps=2, fb_en=True)
    config.active_taps = [8192, 0, 0, 8192] + [0] * 12
    _, dac = tfb.run_stream(config, stream(4))
    first = next(index for index, word in enumerate(dac) if word)
    assert first == 600 + 3 * tfb.SLOTS
    assert all(dac[600 + 3 * tfb.SLOTS:])


def test_schedule_over_sixteen_turns():
    processor, _ = tfb.run_stream(adapting_config(), stream(16), trace=True)

    probes = {}
    attempts = defaultdict(list)
    for event in processor.events:
        if event[0] == "probe":
            _, turn, lane, slot, signs, flag, _ = event
            probes[(turn, lane, slot)] = flag
            assert flag == (turn >= 3)
            continue
        _, turn, lane, slot, status, _ = event
        attempts[(lane, slot)].append(turn)
        assert (turn - 1, lane, slot) in probes or turn == 0
        if turn < 3:
            assert status == "valid"
        elif turn == 3 or not probes[(turn - 1, lane, slot)]:
            assert status == "flag"
        else:
            assert status in ("written", "alpha", "bound")

    every = [(lane, slot) for lane in range(tfb.LANES) for slot in range(tfb.SLOTS)]
    for key in every:
        assert [turn // 8 for turn in attempts[key]] == [0, 1]
    assert sum(len(turns) for turns in attempts.values()) == 2 * tfb.LANES * tfb.SLOTS
    assert processor.updates + sum(processor.skips.values()) == 2 * tfb.LANES * tfb.SLOTS
    assert processor.skips["guard"] == 0


def test_probe_signs_follow_lfsr():
    # With zero taps every applied kick is the probe itself
    config = tfb.Config(fir_taps=2, fb_en=True, adapt_en=True, probe=20)
    _, dac = tfb.run_stream(config, stream(6))
    for turn in range(3, 6):
        for slot in range(tfb.SLOTS):
            phase = (slot + turn) % 8
            kicks = [[0, 0] for _ in range(tfb.LANES)]
            if phase % 2:
                signs = tfb.probe_signs(lfsr_at(turn, slot))
                kicks[(phase + 1) // 2 % 4] = [20 * signs[0], 20 * signs[1]]
            assert dac[line_of(turn, slot)] == tfb.pack_dac(kicks), (turn, slot)


def test_dither_follows_lfsr():
    # Rerun each update of one slot from the word it read, with the dither
    # word of its own cycle
    config = adapting_config()
    processor = tfb.Processor(config)
    lane, slot = 2, 13
    words = stream(12)
    checked = 0
    for line, word in enumerate(words):
        turn = (line - 600) // tfb.SLOTS
        before = tfb.CovarianceWord(**vars(processor.banks[lane][slot]))
        matrix = processor.matrix[lane][slot]
        history = processor.history[lane][slot]
        marker, samples = tfb.unpack_adc(word)
        processor.cycle(marker, samples)
        if line < 600 or (line - 600) % tfb.SLOTS != slot or (slot + turn) % 8 != 2 * lane or turn < 4:
            continue
        x = tfb.gained_sample(samples[lane][0], 16384), tfb.gained_sample(samples[lane][1], 16384)
        phi = (x[0] - history[0][0], x[1] - history[0][1])
        expected = tfb.rls_update(before, phi, matrix, 32, 4, lfsr_at(turn, slot))
        assert expected.written
        assert processor.banks[lane][slot] == expected.word
        assert processor.matrix[lane][slot] == expected.matrix
        unaligned = tfb.rls_update(before, phi, matrix, 32, 4, lfsr_at(turn, slot + 1))
        assert unaligned.matrix != expected.matrix or unaligned.word != expected.word
        checked += 1
    assert checked == 1


def test_new_matrix_used_from_next_turn():
    config = adapting_config()
    config.active_taps = [16384, 0, 0, 16384] + [0] * 12
    processor = tfb.Processor(config, trace=True)
    lane, slot = 1, 6
    words = stream(14)
    kicks = {}
    matrices = {}
    for line, word in enumerate(words):
        if line >= 600 and (line - 600) % tfb.SLOTS == slot:
            matrices[(line - 600) // tfb.SLOTS] = processor.matrix[lane][slot]
        marker, samples = tfb.unpack_adc(word)
        kicks[line] = processor.cycle(marker, samples)[lane]

    # Updates of lane 1, slot 6 start at turns 4 and 12
    updates = [event for event in processor.events if event[0] == "update" and event[2:4] == (lane, slot)]
    assert [(event[1], event[4]) for event in updates] == [(4, "written"), (12, "written")]
    assert matrices[4] == matrices[3] == tfb.IDENTITY
    assert matrices[5] != tfb.IDENTITY
    assert all(matrices[turn] == matrices[5] for turn in range(5, 13))
    for turn in (4, 5):
        _, samples = tfb.unpack_adc(words[line_of(turn, slot)])
        expected = tfb.merge_kick(tfb.decouple(matrices[turn], samples[lane]), config.limit, 32, None)
        assert kicks[line_of(turn, slot)] == expected


def test_no_update_without_feedback():
    config = adapting_config(fb_en=False)
    processor, dac = tfb.run_stream(config, stream(12))
    assert processor.updates == 0
    assert processor.skips["flag"] == 8 * tfb.LANES * tfb.SLOTS // 8 + tfb.LANES * tfb.SLOTS // 8
    assert not any(dac)
    assert all(matrix == tfb.IDENTITY for lane in processor.matrix for matrix in lane)


def test_no_update_without_probe():
    processor, _ = tfb.run_stream(adapting_config(probe=0), stream(12))
    assert processor.updates == 0 and processor.skips["flag"] > 0
    assert all(matrix == tfb.IDENTITY for lane in processor.matrix for matrix in lane)


def test_probe_over_limit_disabled():
    # A above the vertical limit disables the probe and leaves no vertical feedback
    config = adapting_config(probe=40)
    config.limit = [1500, 37]
    processor, dac = tfb.run_stream(config, stream(12))
    assert processor.updates == 0
    kicks = [tfb.unpack_adc(word)[1] for word in dac]
    assert all(pair[1] == 0 for line in kicks for pair in line)
    assert any(pair[0] for line in kicks for pair in line)


def test_guard_after_probe_write():
    words = stream(20)
    write_line = line_of(9, 100)
    writes = {write_line: [(0x01C, 24)]}
    processor, _ = tfb.run_stream(adapting_config(), words, trace=True, writes=writes)
    cycles = {}
    for event in processor.events:
        if event[0] == "update":
            cycles.setdefault(event[4], []).append(event[5])
    guarded = cycles["guard"]
    assert len(guarded) == tfb.SLOTS // 2
    assert min(guarded) >= write_line and max(guarded) < write_line + tfb.GUARD_CYCLES
    assert not any(write_line <= line < write_line + tfb.GUARD_CYCLES for line in cycles["written"])
    assert any(line >= write_line + tfb.GUARD_CYCLES for line in cycles["written"])
    assert processor.read(0x020) == len(guarded)


def test_guard_after_adaptation_start():
    words = stream(20)
    config = adapting_config(adapt_en=False)
    start_line = line_of(8, 300)
    processor, _ = tfb.run_stream(config, words, trace=True, writes={start_line: [(0x004, 3)]})
    statuses = [(event[5], event[4]) for event in processor.events if event[0] == "update"]
    assert statuses[0][0] == start_line
    assert all(status == "guard" for line, status in statuses if line < start_line + tfb.GUARD_CYCLES)
    assert processor.skips["guard"] == tfb.SLOTS // 2
    assert processor.updates > 0


def test_turn_count_holds_without_adaptation():
    config = adapting_config(adapt_en=False)
    processor, _ = tfb.run_stream(config, stream(5))
    assert processor.turn == 0
    config = adapting_config()
    processor, _ = tfb.run_stream(config, stream(5))
    assert processor.turn == 4


def test_misplaced_marker_rejected():
    words = stream(1)
    words[700] |= 1 << 96
    with pytest.raises(NotImplementedError):
        tfb.run_stream(tfb.Config(fb_en=True), words)


def test_tap_commit_at_slot_zero():
    config = tfb.Config(fir_taps=2, fb_en=True)
    config.active_taps = [16384, 0, 0, 16384] + [0] * 12
    words = stream(6)
    writes = {line_of(4, 200): [(0x200, 8192), (0x20C, 8192), (0x014, 1)]}
    processor, dac = tfb.run_stream(config, words, writes=writes)
    for turn, scale in ((4, 1.0), (5, 0.5)):
        _, samples = tfb.unpack_adc(words[line_of(turn, 300)])
        kick = tfb.unpack_adc(dac[line_of(turn, 300)])[1][0]
        assert kick == tuple(tfb.round_shift(int(scale * 16384) * value, 14) for value in samples[0])


# ----------------------------------------------------------------------------
# Motion floor
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("phi, floor, below", [
    ((15, -15), 16, True), ((-15, 3), 16, True), ((16, 0), 16, False), ((0, -16), 16, False),
    ((0, 0), 0, False), ((254, -254), 255, True), ((255, 0), 255, False), ((-4095, 0), 255, False),
])
def test_below_floor(phi, floor, below):
    assert tfb.below_floor(phi, floor) == below


def test_motion_floor_registers():
    processor = tfb.Processor(tfb.Config())
    assert processor.read(0x038) == 16
    assert processor.read(0x034) == 0
    processor.write(0x038, 0xFFFFFF07)
    assert processor.read(0x038) == 7 and processor.config.motion_floor == 7
    assert processor.guard_until == 0

    processor.skips["motion"] = 9
    processor.write(0x034, 0xFFFFFFFF)
    assert processor.read(0x034) == 9
    processor.skips["motion"] = 2**16 + 3
    assert processor.read(0x034) == 3


def test_floor_skips_flagged_updates():
    # The stream moves by less than 127 per turn, the floor in use at A = 255
    processor, _ = tfb.run_stream(adapting_config(motion_floor=255, probe=255), stream(16), trace=True)
    probes = {}
    for event in processor.events:
        if event[0] == "probe":
            _, turn, lane, slot, _, flag, _ = event
            probes[(turn, lane, slot)] = flag
            continue
        _, turn, lane, slot, status, _ = event
        if turn < 3:
            assert status == "valid"
        elif turn == 3 or not probes[(turn - 1, lane, slot)]:
            assert status == "flag"
        else:
            assert status == "motion"
    assert processor.updates == 0 and processor.read(0x018) == 0
    assert processor.read(0x034) == processor.skips["motion"] > 1000
    assert processor.skips["alpha"] == processor.skips["bound"] == 0
    assert processor.updates + sum(processor.skips.values()) == 2 * tfb.LANES * tfb.SLOTS
    assert all(matrix == tfb.IDENTITY for lane in processor.matrix for matrix in lane)


def test_flag_counted_before_motion():
    processor, _ = tfb.run_stream(adapting_config(probe=0, motion_floor=255), stream(12))
    assert processor.skips["flag"] > 1000
    assert processor.skips["motion"] == 0 and processor.updates == 0


def test_guard_counted_before_motion():
    write_line = line_of(9, 100)
    writes = {write_line: [(0x01C, 24)]}
    processor, _ = tfb.run_stream(adapting_config(motion_floor=255, probe=255), stream(20), trace=True,
                                  writes=writes)
    window = range(write_line, write_line + tfb.GUARD_CYCLES)
    statuses = [event[4] for event in processor.events if event[0] == "update" and event[5] in window]
    assert statuses == ["guard"] * (tfb.SLOTS // 2)
    assert processor.skips["motion"] > 0


def test_floor_write_without_guard():
    write_line = line_of(10, 100)
    writes = {write_line: [(0x038, 0)]}
    processor, _ = tfb.run_stream(adapting_config(motion_floor=255, probe=255), stream(20), trace=True,
                                  writes=writes)
    updates = [(event[5], event[4]) for event in processor.events if event[0] == "update"]
    before = {status for line, status in updates if line < write_line}
    after = {status for line, status in updates if line >= write_line}
    assert "motion" in before and "written" not in before
    assert "motion" not in after and "written" in after
    assert processor.skips["guard"] == 0


@pytest.mark.parametrize("floor, probe, used", [
    (16, 32, 16), (16, 20, 10), (16, 0, 0), (0, 255, 0), (255, 255, 127), (255, 1, 0), (7, 15, 7), (8, 15, 7)])
def test_floor_held_to_half_probe(floor, probe, used):
    assert tfb.floor_used(floor, probe) == used
    config = adapting_config(motion_floor=floor, probe=probe)
    assert tfb.floor_used(config.motion_floor, config.probe) == used


# Small probes with the reset floor: the floor in use is A/2, so every case
# that converges with the floor off converges with it
@pytest.mark.parametrize("probe", [8, 12, 16, 20])
def test_small_probe_converges(probe):
    case = convergence.Case("coupled", "0", "-0.3/-0.3", probe=probe)
    outcome = convergence.run_case(case)
    assert outcome.converged, (probe, outcome.turns_to_target, outcome.final_error)


# Release 1.0 figures of the committed saturation case
RELEASE_1_0_SATURATION = {"updates": 1971, "flag": 248, "alpha": 42, "bound": 467}
RELEASE_1_0_SATURATION_EXPECT = "2564104182b03b8856c434485e9b83877d1e27dbbe52da853d099d225adcf67a"


def expect_digest(dac):
    return hashlib.sha256("".join(f"{word:024X}\n" for word in dac).encode()).hexdigest()


def test_floor_zero_is_release_1_0(monkeypatch):
    writes, words, floored, floored_dac = gen_cases.saturation()
    assert floored.skips["motion"] > 0
    assert expect_digest(floored_dac) != RELEASE_1_0_SATURATION_EXPECT

    # Release 1.0 has no weak-word rule and no deferral: the alpha test and
    # the bound act on every word
    monkeypatch.setattr(tfb, "weak_prior", lambda exponent: False)
    monkeypatch.setattr(tfb, "initial_class", lambda word: False)

    config = tfb.Config.from_writes(writes + [(tfb.ADDR_MOTION_FLOOR, 0)], gen_cases.FIR_TAPS)
    processor, dac = tfb.run_stream(config, words)
    counts = {"updates": processor.updates}
    counts.update({cause: processor.skips[cause] for cause in ("flag", "alpha", "bound")})
    assert counts == RELEASE_1_0_SATURATION
    assert processor.skips["motion"] == 0
    assert expect_digest(dac) == RELEASE_1_0_SATURATION_EXPECT


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def fresh_cases(tmp_path_factory):
    folder = tmp_path_factory.mktemp("fresh")
    gen_cases.generate(folder)
    return folder


def test_committed_cases_current(fresh_cases):
    assert gen_cases.check(fresh=fresh_cases) == 0


def test_check_detects_edit(fresh_cases, tmp_path):
    edited = tmp_path / "edited"
    shutil.copytree(fresh_cases, edited)
    assert gen_cases.check(edited, fresh_cases) == 0
    expect = edited / "workload" / "expect.hex"
    lines = expect.read_text().splitlines(keepends=True)
    lines[4000] = "0" * 23 + "1\n"
    expect.write_text("".join(lines))
    assert gen_cases.check(edited, fresh_cases) == 1
    shutil.copytree(fresh_cases, edited, dirs_exist_ok=True)
    assert gen_cases.check(edited, fresh_cases) == 0
    shutil.rmtree(edited / "saturation")
    assert gen_cases.check(edited, fresh_cases) == 1
    shutil.copytree(fresh_cases, edited, dirs_exist_ok=True)
    (edited / "closed_loop" / "extra.hex").write_text("0\n")
    assert gen_cases.check(edited, fresh_cases) == 1
