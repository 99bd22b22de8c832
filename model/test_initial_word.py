# ----------------------------------------------------------------------------
# test_initial_word.py
# Identification from the weak initial prior
# ----------------------------------------------------------------------------

import pytest

import beam
import convergence
import slot_sweep
import tfb_model as tfb

PROBE = 32
FORGET = 10

# Responses with z'Bz = 0 or z'Bz = -0.5 for every sign pair, and one
# without either property
RESPONSES = {
    "diag(1, -1)": ((1.0, 0.0), (0.0, -1.0)),
    "pure coupling": ((0.0, 1.0), (-1.0, 0.0)),
    "inverted coupling": ((-0.25, 1.0), (-1.0, -0.25)),
    "coupled": ((1.0, 0.3), (-0.2, 0.8)),
}


# ----------------------------------------------------------------------------
# First updates, worked by hand
# ----------------------------------------------------------------------------

def test_first_update_grows_weak_prior():
    # z'Bz = 0 gives g = 0: Q grows and the gain row is orthogonal to the
    # motion, so D is held
    word = tfb.CovarianceWord(flag=True)
    result = tfb.rls_update(word, (32, -32), tfb.IDENTITY, PROBE, FORGET, 0x8000)
    assert result.g == 0 and result.den == 65472
    assert result.msb == 15 and result.rm == 32800 and result.h == (8200, 8200)
    assert result.error == (0, 64)
    assert result.t == (-4104, -8200, 8200, 12296)
    assert result.w == (-4108, -8208, 8208, 12308)
    assert result.shift == 1
    assert result.status == "written" and result.held_matrix
    assert result.word.mantissas == (-2054, -4104, 4104, 6154) and result.word.exponent == 2
    assert result.matrix == tfb.IDENTITY


def test_first_update_negative_alpha_deferred():
    # z'Bz = -0.5 makes alpha about 0 and slightly negative. The step would
    # grow Q, so the initial word defers it: D and Q stay, M21 counts it.
    word = tfb.CovarianceWord(flag=True)
    result = tfb.rls_update(word, (24, -40), tfb.IDENTITY, PROBE, FORGET, 0)
    assert result.g == -65536 and result.den == -64
    assert result.msb == 14 and result.rm == 32800 and result.h == (-8200, -8200)
    assert result.error == (8, 72)
    assert result.t == (16396, 12300, -20500, -16404)
    assert result.w == (16412, 12312, -20521, -16421)
    assert result.shift == 2
    assert result.status == "written" and result.deferred and result.held_matrix
    assert result.word == tfb.CovarianceWord(4096, 0, 1, 4096, 3, flag=True)
    assert result.matrix == tfb.IDENTITY


def test_deferral_limit():
    # Negative alpha of about -0.8 from [0 1.5; -0.6 0] with signs (1, -1).
    # The 15th deferral is the last, and the 16th sample takes its step.
    word = tfb.CovarianceWord(m21=14, sign_v=1, flag=True)
    result = tfb.rls_update(word, (-48, -19), tfb.IDENTITY, PROBE, FORGET, 0)
    assert result.den < 0 and result.shift > 0
    assert result.deferred and result.word == tfb.CovarianceWord(4096, 0, 15, 4096, 3, sign_v=1, flag=True)
    result = tfb.rls_update(result.word, (-48, -19), tfb.IDENTITY, PROBE, FORGET, 0)
    assert result.status == "written" and not result.deferred
    assert result.word.exponent < 3 and result.matrix != tfb.IDENTITY

    # Positive alpha and the noise of one plane are never deferred
    word = tfb.CovarianceWord(flag=True)
    assert not tfb.rls_update(word, (48, -19), tfb.IDENTITY, PROBE, FORGET, 0).deferred
    assert tfb.rls_update(word, (-30, 2), tfb.IDENTITY, PROBE, FORGET, 0, floor=16).status == "bound"


def test_negative_step_deferred():
    # [0 1.5; -0.6 0] with noise that carried the vertical motion below the
    # floor. alpha of -1.87 keeps Q, and the step would take D to
    # [-1843 2047; 887 136], so it is deferred. With the floor off it is
    # taken.
    word = tfb.CovarianceWord(m21=2, sign_h=1, flag=True)
    result = tfb.rls_update(word, (52, 6), tfb.IDENTITY, PROBE, FORGET, 0, floor=16)
    assert result.den == -122840 and result.shift == 0
    assert result.status == "written" and result.deferred
    assert result.word == tfb.CovarianceWord(4096, 0, 3, 4096, 3, sign_h=1, flag=True)
    assert result.matrix == tfb.IDENTITY
    result = tfb.rls_update(word, (52, 6), tfb.IDENTITY, PROBE, FORGET, 0, floor=0)
    assert result.status == "written" and not result.deferred
    assert result.matrix == ((-1843, 2047), (887, 136))

    # The sample of the model's W2 draw at seed offset 20,000
    word = tfb.CovarianceWord(m21=2, sign_v=1, flag=True)
    result = tfb.rls_update(word, (-49, -8), tfb.IDENTITY, PROBE, FORGET, 0, floor=16)
    assert result.den == -102366 and result.deferred


def test_negative_step_along_motion_taken():
    # -I from a saturated start: b meets phi at a ratio of 0.8, so the step
    # is taken though the horizontal motion misses the floor
    word = tfb.CovarianceWord(flag=True)
    saturated = ((2047, 2047), (2047, 2047))
    result = tfb.rls_update(word, (-12, -20), saturated, PROBE, FORGET, 0, floor=16)
    assert result.den == -65600 and result.status == "written" and not result.deferred
    assert result.word.mantissas == (1028, -3072, -5120, -1020)

    # -I at A = 32 with the floor met in both planes, alpha near -3
    result = tfb.rls_update(word, (-32, -32), tfb.IDENTITY, PROBE, FORGET, 0, floor=16)
    assert result.den == -196672 and not result.deferred
    assert result.matrix == ((-341, -1365), (-1365, -341))


def test_gain_half_threshold():
    # A negative step from the initial word with a plane below the floor is
    # deferred below a ratio of 1/2, equal is taken
    assert tfb.gain_meets_motion((4096, 4096), (32, 0), 131072, share=2)
    assert not tfb.gain_meets_motion((4096, 4096), (32, 0), 131071, share=2)


def test_first_update_along_motion_moves_d():
    # A response near I puts the gain row along the motion, so the weak
    # word's step is taken
    word = tfb.CovarianceWord(flag=True)
    result = tfb.rls_update(word, (40, 24), tfb.IDENTITY, PROBE, FORGET, 0)
    assert result.g == 262144 and not result.held_matrix
    assert result.status == "written" and result.word.exponent == 4
    assert result.matrix == ((921, -103), (102, 1126))


def test_gain_test_threshold():
    # |b'phi| against a quarter of |b|_1 |phi|_max, equal passes
    assert tfb.gain_meets_motion((4096, 4096), (16, 0), 32768)
    assert not tfb.gain_meets_motion((4096, 4096), (16, 0), -32767)
    assert not tfb.gain_meets_motion((4096, -4096), (16, 16), 0)
    assert tfb.gain_meets_motion((0, 0), (0, 0), 0)


def test_bound_of_weak_word():
    # A weak word may take E down to 1, not to 0
    assert tfb.WEAK_BOUND == 1
    word = tfb.CovarianceWord(m11=4096, m12=0, m21=0, m22=4096, exponent=1, flag=True)
    result = tfb.rls_update(word, (32, -32), tfb.IDENTITY, PROBE, FORGET, 0)
    assert result.shift > 0 and result.word.exponent - result.shift < 1
    assert result.status == "bound" and result.word is word


# ----------------------------------------------------------------------------
# Every slot through the engine's schedule, with the LFSR stepped per cycle
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("name", ["pure coupling", "diag(1, -1)"])
def test_closed_loop_every_slot(name):
    # Both starts damp their loops, so no bunch may leave the ADC range
    outcomes = slot_sweep.run_case(name)
    left = [index for index, outcome in enumerate(outcomes) if outcome.left_range]
    unsettled = [index for index, outcome in enumerate(outcomes) if outcome.settled is None]
    assert not left, f"bunches beyond the ADC range: {left[:10]}"
    assert not unsettled, f"slots not within 5% at the end: {unsettled[:10]}"
    assert max(outcome.final for outcome in outcomes) < convergence.TARGET


@pytest.mark.parametrize("offset", [0, 20000])
def test_closed_loop_unequal_coupling(offset):
    # [0 1.5; -0.6 0] with T(0) = -0.5 I, damped at D = I and at D = B^-1.
    # At seed offset 20,000 the first sample of slot 797 that is not
    # deferred for growth has its vertical motion below the floor.
    outcomes = slot_sweep.run_case("unequal coupling", offset)
    left = [index for index, outcome in enumerate(outcomes) if outcome.left_range]
    assert not left, f"{len(left)} bunches beyond the ADC range: {left[:10]}"
    settled = [outcome.settled for outcome in outcomes]
    assert None not in settled and max(settled) <= 2000, max(value or 10**9 for value in settled)


def test_open_loop_inverted_coupling():
    # [-0.25 0.5; -0.5 -0.25] moves one plane by A/4 for every sign pair.
    # At A = 32 that is 8 LSB, below the floor, and in this noise draw no
    # update is written. At A = 64 the weak-word rule starts every slot.
    outcomes = slot_sweep.run_case("inverted coupling")
    settled = [outcome.settled for outcome in outcomes]
    assert None not in settled and max(settled) <= 900, max(value or 10**9 for value in settled)
    assert not any(outcome.left_range for outcome in outcomes)
    small = slot_sweep.run_case("inverted coupling, A = 32")
    assert sum(outcome.written for outcome in small) == 0


def test_open_loop_every_slot():
    # Section 6.10 gives turn 1,913 for the last slot
    outcomes = slot_sweep.run_case("open loop")
    settled = [outcome.settled for outcome in outcomes]
    assert None not in settled and max(settled) <= 2000, max(value or 10**9 for value in settled)
    assert not any(outcome.left_range for outcome in outcomes)


# ----------------------------------------------------------------------------
# Noise over the floor in one plane keeps both guards
# ----------------------------------------------------------------------------

def test_one_plane_over_floor_keeps_guards():
    # Review case E1: an empty slot's noise passes the floor in one plane
    word = tfb.CovarianceWord(sign_h=1, flag=True)
    result = tfb.rls_update(word, (16, 0), tfb.IDENTITY, PROBE, FORGET, 0, floor=16)
    assert result.den == -64 and result.status == "alpha" and result.word is word
    result = tfb.rls_update(word, (24, 8), tfb.IDENTITY, PROBE, FORGET, 0, floor=16)
    assert result.den == -64 and result.status == "alpha"
    result = tfb.rls_update(word, (24, 8), tfb.IDENTITY, PROBE, FORGET, 0, floor=8)
    assert result.msb == 14 and result.status == "written"
    result = tfb.rls_update(word, (16, 0), tfb.IDENTITY, PROBE, FORGET, 0, floor=0)
    assert result.status == "written"
