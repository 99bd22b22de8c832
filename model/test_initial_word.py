# ----------------------------------------------------------------------------
# test_initial_word.py
# Identification from the weak initial prior
# ----------------------------------------------------------------------------

import random
from collections import Counter

import pytest

import beam
import convergence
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
# First update, worked by hand
# ----------------------------------------------------------------------------

def test_first_update_grows_weak_prior():
    # z'Bz = 0 gives g = 0, and the step takes |w| past the mantissa range
    word = tfb.CovarianceWord(flag=True)
    result = tfb.rls_update(word, (32, -32), tfb.IDENTITY, PROBE, FORGET, 0x8000)
    assert result.g == 0 and result.den == 65472
    assert result.msb == 15 and result.rm == 32800 and result.h == (8200, 8200)
    assert result.error == (0, 64)
    assert result.t == (-4104, -8200, 8200, 12296)
    assert result.w == (-4108, -8208, 8208, 12308)
    assert result.shift == 1
    assert result.status == "written"
    assert result.word.mantissas == (-2054, -4104, 4104, 6154) and result.word.exponent == 2
    assert result.matrix == ((1024, 0), (2047, 2047))


def test_first_update_alpha_held_to_half():
    # z'Bz = -0.5 makes alpha about 0, and the weak word takes alpha as
    # -lambda/2 in its place
    word = tfb.CovarianceWord(flag=True)
    result = tfb.rls_update(word, (24, -40), tfb.IDENTITY, PROBE, FORGET, 0)
    assert result.g == -65536 and result.den == -64
    assert result.msb == 14 and result.rm == 32800 and result.h == (-8200, -8200)
    assert result.error == (8, 72)
    assert result.t == (16396, 12300, -20500, -16404)
    assert result.w == (16412, 12312, -20521, -16421)
    assert result.shift == 2
    assert result.status == "written"
    assert result.word.mantissas == (4103, 3078, -5131, -4106) and result.word.exponent == 1
    assert result.matrix == ((-1, -1025), (-2048, -2048))


# ----------------------------------------------------------------------------
# Open loop: the probe alone moves the bunch
# ----------------------------------------------------------------------------

def open_loop(response, updates=2000, seed=1, noise=1.5):
    rng = random.Random(seed)
    word = tfb.CovarianceWord()
    matrix = tfb.IDENTITY
    statuses = []
    errors = []
    for index, state in enumerate(tfb.lfsr_sequence(updates)):
        signs = tfb.probe_signs(state)
        word.hold_probe(signs, True)
        phi = tuple(round(PROBE * (row[0] * signs[0] + row[1] * signs[1]) + rng.gauss(0.0, noise))
                    for row in response)
        result = tfb.rls_update(word, phi, matrix, PROBE, FORGET, state)
        statuses.append(result.status)
        if result.written:
            word, matrix = result.word, result.matrix
        errors.append((index, beam.identification_error(matrix, response)))
    return statuses, errors


@pytest.mark.parametrize("name", RESPONSES)
@pytest.mark.parametrize("seed", [1, 2])
def test_open_loop_from_initial_word(name, seed):
    statuses, errors = open_loop(RESPONSES[name], seed=seed)
    assert statuses[0] == "written", Counter(statuses)
    settled = convergence.settle_turn(errors)
    assert settled is not None and settled <= 100, (settled, errors[-1], Counter(statuses))
    assert errors[-1][1] < convergence.TARGET


# ----------------------------------------------------------------------------
# Closed loop: a damped bunch with the reset D
# ----------------------------------------------------------------------------

class DampedBunch:
    # x(n+1) = 0.6 x(n) + B u(n) + v, so the response of phi is B

    def __init__(self, response, seed, decay=0.6, noise=2.0):
        self.response = response
        self.decay = decay
        self.noise = noise
        self.random = random.Random(seed)
        self.position = [0.0, 0.0]

    def sample(self):
        return tuple(beam.adc(value) for value in self.position)

    def step(self, kick):
        self.position = [self.decay * self.position[row] + self.response[row][0] * kick[0]
                         + self.response[row][1] * kick[1] + self.random.gauss(0.0, self.noise)
                         for row in range(2)]


def test_closed_loop_pure_coupling():
    # The reset D damps this loop (poles 0.6 +- 0.5i). Every slot must leave
    # D = I within 800 turns, 100 updates.
    response = RESPONSES["pure coupling"]
    worst = 0.0
    held = 0
    for index in range(tfb.SLOTS):
        loop = beam.SlotLoop(DampedBunch(response, index + 1), beam.q14_taps((-0.5,)),
                             lane=index % tfb.LANES, slot=index // tfb.LANES, probe=PROBE, forget=FORGET)
        loop.run(800)
        held += loop.matrix == tfb.IDENTITY
        worst = max(worst, beam.identification_error(loop.matrix, response))
    assert held == 0 and worst < 0.1, (held, worst)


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
