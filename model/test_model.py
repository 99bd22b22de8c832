# ----------------------------------------------------------------------------
# test_model.py
# Hand-worked checks of the reference model
# ----------------------------------------------------------------------------

import shutil
from collections import defaultdict

import pytest

import gen_cases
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
                                     (0x00C, 0), (0x004, 3)], fir_taps=4)
    assert config.gains[1] == [16384, -16384]
    assert config.shadow_taps[5] == -32768 and config.active_taps[5] == 0
    assert config.limit == [0x456, 0x123]
    assert config.forget_shift == 2
    assert config.fb_en and config.adapt_en
    config.write(0x014, 1)
    assert config.taps[1][0][1] == -32768
    config.write(0x00C, 15)
    assert config.forget_shift == 10
    with pytest.raises(ValueError):
        config.write(0x240, 1)


def test_covariance_word_layout():
    assert tfb.CovarianceWord().pack() == 0x3200000400
    word = tfb.CovarianceWord(2047, -1, 1, 31, (-2048, 2047), True)
    assert word.pack() == 0xBFFC_007C_00FF_FFFF
    assert tfb.CovarianceWord.unpack(word.pack()) == word


# ----------------------------------------------------------------------------
# RLS update
# ----------------------------------------------------------------------------

def test_update_small_motion():
    word = tfb.CovarianceWord(kick=(10, -4), flag=True)
    result = tfb.rls_update(word, (3, -2), tfb.IDENTITY, 4)
    assert result.h == (3072, -2048)
    assert result.q == 13312
    assert result.den == 3945472
    assert result.msb == 21
    assert result.rm == 34834
    assert result.gain == (13063, -8708)
    assert result.error == (7, -2)
    assert result.matrix == ((1030, -4), (-2, 1025))
    assert result.t == (1022, 2, 1023)
    assert result.w == (1088, 2, 1089)
    assert (result.word.m11, result.word.m12, result.word.m22, result.word.exponent) == (1088, 2, 1089, 12)
    assert result.word.kick == (10, -4) and result.word.flag


def test_update_normalises_up():
    word = tfb.CovarianceWord(kick=(50, 20), flag=True)
    result = tfb.rls_update(word, (100, 100), tfb.IDENTITY, 4)
    assert result.den == 24412160 and result.msb == 24 and result.rm == 45039
    assert result.gain == (70373, 70373)
    assert result.error == (-50, -80)
    assert result.matrix == ((809, -215), (-344, 680))
    assert result.t == (594, -430, 594)
    assert result.w == (633, -459, 633)
    assert (result.word.m11, result.word.m12, result.word.m22, result.word.exponent) == (1266, -918, 1266, 13)


def test_update_normalises_down():
    word = tfb.CovarianceWord(2000, 100, 500, 12, (7, 7), True)
    result = tfb.rls_update(word, (0, 0), tfb.IDENTITY, 4)
    assert result.gain == (0, 0)
    assert result.matrix == tfb.IDENTITY
    assert result.w == (2132, 106, 532)
    assert (result.word.m11, result.word.m12, result.word.m22, result.word.exponent) == (1066, 53, 266, 11)


def test_update_saturates_at_exponent_zero():
    word = tfb.CovarianceWord(2040, 0, 1500, 0, (0, 0), True)
    result = tfb.rls_update(word, (0, 0), tfb.IDENTITY, 4)
    assert result.den == 960 and result.msb == 9 and result.rm == 34952
    assert (result.word.m11, result.word.m12, result.word.m22, result.word.exponent) == (2047, 0, 1598, 0)


@pytest.mark.parametrize("w, exponent, expected", [
    ((300, -50, 200), 12, (1200, -200, 800, 14)),
    ((300, -50, 200), 30, (600, -100, 400, 31)),
    ((0, 0, 0), 20, (0, 0, 0, 31)),
    ((1024, 3, 17), 5, (1024, 3, 17, 5)),
    ((2047, -2048, 2048), 7, (1023, -1024, 1024, 6)),
])
def test_normalise(w, exponent, expected):
    assert tfb.normalise(*w, exponent) == expected


@pytest.mark.parametrize("m, expected", [
    ((100, -80, 50), (100, -49, 50)),
    ((40, 40, 40), (40, 39, 40)),
    ((0, 5, 300), (1, 5, 300)),
    ((0, 0, 0), (1, 0, 1)),
    ((1200, 30, 1100), (1200, 30, 1100)),
    ((2047, -3000, 2047), (2047, -2046, 2047)),
])
def test_positive_definite(m, expected):
    assert tfb.positive_definite(*m) == expected


def test_update_applies_positive_definite_rule():
    # Flooring shifts grow a negative M12 faster than the diagonal
    word = tfb.CovarianceWord(264, -527, 1056, 12, (0, 0), True)
    result = tfb.rls_update(word, (1, 0), tfb.IDENTITY, 4)
    assert result.h == (264, -527) and result.den == 3932424 and result.rm == 34950
    assert result.gain == (1126, -2248)
    assert result.t == (264, -527, 1056)
    assert result.w == (281, -563, 1126)
    assert result.matrix == tfb.IDENTITY
    assert (result.word.m11, result.word.m12, result.word.m22, result.word.exponent) == (281, -280, 1126, 12)

    # Saturated diagonal at exponent 0
    word = tfb.CovarianceWord(2040, 2030, 2040, 0, (0, 0), True)
    result = tfb.rls_update(word, (0, 0), tfb.IDENTITY, 4)
    assert result.w == (2174, 2163, 2174)
    assert (result.word.m11, result.word.m12, result.word.m22, result.word.exponent) == (2047, 2046, 2047, 0)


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


def test_history_valid_from_turn_three():
    config = tfb.Config(fir_taps=2, fb_en=True)
    config.active_taps = [8192, 0, 0, 8192] + [0] * 12
    _, dac = tfb.run_stream(config, stream(4))
    first = next(index for index, word in enumerate(dac) if word)
    assert first == 600 + 3 * tfb.SLOTS
    assert all(dac[600 + 3 * tfb.SLOTS:])


def test_schedule_over_sixteen_turns():
    config = tfb.Config(fir_taps=2, fb_en=True, adapt_en=True, forget=4)
    config.active_taps = [8192, 0, 0, 8192, -4096, 0, 0, -4096] + [0] * 8
    processor, _ = tfb.run_stream(config, stream(16), trace=True)

    captures = {}
    attempts = defaultdict(list)
    written = defaultdict(list)
    for kind, turn, lane, slot, kick, flag_or_skip in processor.events:
        if kind == "capture":
            captures[(turn, lane, slot)] = (kick, flag_or_skip)
            continue
        attempts[(lane, slot)].append(turn)
        if flag_or_skip:
            continue
        written[(lane, slot)].append(turn)

        # Kick of the previous turn of the same slot
        assert (turn - 1, lane, slot) in captures
        assert captures[(turn - 1, lane, slot)] == (kick, True)

    every = [(lane, slot) for lane in range(tfb.LANES) for slot in range(tfb.SLOTS)]
    for key in every:
        assert [turn // 8 for turn in attempts[key]] == [0, 1]
        assert len(written[key]) in (1, 2)
        assert all(turn >= 4 for turn in written[key])
        for start in range(4, 9):
            assert sum(start <= turn < start + 8 for turn in written[key]) == 1
    assert processor.updates == 12 * tfb.LANES * tfb.SLOTS // 8


def test_new_matrix_used_from_next_turn():
    config = tfb.Config(fir_taps=2, fb_en=True, adapt_en=True, forget=4)
    config.active_taps = [16384, 0, 0, 16384] + [0] * 12
    processor = tfb.Processor(config)
    lane, slot = 1, 6
    kicks = []
    for turn in range(12):
        observation = processor.lane_sample(lane, slot, turn >= 3, (40 * (-1) ** turn, 10 * turn))
        applied = processor.merge(observation.kick, turn >= 3)
        processor.rls_step(slot, turn, {lane: observation}, {lane: applied}, turn >= 3)
        kicks.append((turn, observation.matrix, applied))

    # Phase 2 for lane 1 comes at turns 4 and 12 for slot 6, capture at turn 3
    assert processor.updates == 1
    assert kicks[4][1] == tfb.IDENTITY
    assert kicks[5][1] == processor.matrix[lane][slot] != tfb.IDENTITY


def test_no_update_without_feedback():
    config = tfb.Config(fir_taps=2, adapt_en=True, forget=4)
    config.active_taps = [8192, 0, 0, 8192] + [0] * 12
    processor, dac = tfb.run_stream(config, stream(12))
    assert processor.updates == 0
    assert not any(dac)
    assert all(matrix == tfb.IDENTITY for lane in processor.matrix for matrix in lane)


def test_misplaced_marker_rejected():
    words = stream(1)
    words[700] |= 1 << 96
    with pytest.raises(NotImplementedError):
        tfb.run_stream(tfb.Config(fb_en=True), words)


# ----------------------------------------------------------------------------
# Generated cases
# ----------------------------------------------------------------------------

def test_committed_cases_current():
    assert gen_cases.check() == 0


def test_check_detects_edit(tmp_path):
    gen_cases.generate(tmp_path)
    assert gen_cases.check(tmp_path) == 0
    expect = tmp_path / "workload" / "expect.hex"
    lines = expect.read_text().splitlines(keepends=True)
    lines[4000] = "0" * 23 + "1\n"
    expect.write_text("".join(lines))
    assert gen_cases.check(tmp_path) == 1
    shutil.rmtree(tmp_path / "saturation")
    assert gen_cases.check(tmp_path) == 1
