#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# rls_vectors.py
# RLS update vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import tfb_model as tfb

STATUS_CODE = {"written": 0, "flag": 1, "alpha": 2, "bound": 3, "deferred": 4, "motion": 5}


# ----------------------------------------------------------------------------
# Vector
# ----------------------------------------------------------------------------

class Vector:

    def __init__(self, word, phi, matrix, probe, forget, dither, kind):
        self.word = word
        self.phi = phi
        self.matrix = matrix
        self.probe = probe
        self.forget = forget
        self.dither = dither
        self.kind = kind

    def solve(self, floor):
        # The engine limits K where it is used, the model takes it limited
        word = tfb.CovarianceWord.unpack(self.word)
        if not word.flag:
            return "flag", self.word, self.matrix
        used = tfb.floor_used(floor, self.probe)
        if tfb.below_floor(self.phi, used):
            return "motion", self.word, self.matrix
        shift = min(max(self.forget, 2), 15)
        result = tfb.rls_update(word, self.phi, self.matrix, self.probe, shift, self.dither, used)
        if not result.written:
            return result.status, self.word, self.matrix
        if result.deferred:
            return "deferred", result.word.pack(), result.matrix
        return "written", result.word.pack(), result.matrix

    def line(self, floor):
        status, word, matrix = self.solve(floor)
        matrix_bits = 0
        for index, value in enumerate(entry for row in matrix for entry in row):
            matrix_bits |= tfb.to_unsigned(value, 12) << (12 * index)
        start_bits = 0
        for index, value in enumerate(entry for row in self.matrix for entry in row):
            start_bits |= tfb.to_unsigned(value, 12) << (12 * index)
        fields = (
            f"{self.word:016x}",
            f"{tfb.to_unsigned(self.phi[0], 13):04x}",
            f"{tfb.to_unsigned(self.phi[1], 13):04x}",
            f"{start_bits:012x}",
            f"{self.probe:02x}",
            f"{self.forget:01x}",
            f"{self.dither:04x}",
            f"{STATUS_CODE[status]:01x}",
            f"{word & (2**61 - 1):016x}",
            f"{matrix_bits:012x}",
        )
        return " ".join(fields), status


# ----------------------------------------------------------------------------
# Random parts
# ----------------------------------------------------------------------------

def pack_word(mantissas, exponent, signs, flag=True):
    word = tfb.CovarianceWord(*mantissas, exponent, signs[0], signs[1], flag)
    return word.pack()


def random_mantissa(rng):
    pick = rng.randrange(10)
    if pick == 0:
        return rng.choice((-8192, 8191, 0, 4096, -4096, 1, -1))
    if pick < 5:
        return rng.randrange(-8192, 8192)
    return rng.randrange(-2048, 2048)


def normalised_mantissas(rng):
    values = [rng.randrange(-4096, 4096) for _ in range(4)]
    index = rng.randrange(4)
    values[index] = rng.choice((-1, 1)) * rng.randrange(4096, 8192)
    if rng.randrange(4) == 0:
        values[0] = rng.randrange(4096, 8192)
        values[3] = rng.randrange(4096, 8192)
        values[1] = rng.randrange(-300, 300)
        values[2] = rng.randrange(-300, 300)
    return values


def random_phi(rng):
    pick = rng.randrange(8)
    if pick == 0:
        return rng.choice((-4096, 4095, 0, 1, -1))
    if pick < 3:
        return rng.randrange(-4096, 4096)
    if pick < 6:
        return rng.randrange(-256, 256)
    return rng.randrange(-16, 16)


def random_entry(rng):
    pick = rng.randrange(8)
    if pick == 0:
        return rng.choice((-2048, 2047, 1024, -1024, 0))
    return rng.randrange(-2048, 2048)


def random_matrix(rng):
    return tuple(tuple(random_entry(rng) for _ in range(2)) for _ in range(2))


def random_signs(rng):
    return (rng.randrange(2), rng.randrange(2))


def random_vector(rng, kind="random"):
    if rng.randrange(3) == 0:
        mantissas = [random_mantissa(rng) for _ in range(4)]
    else:
        mantissas = normalised_mantissas(rng)
    exponent = rng.randrange(32)
    flag = rng.randrange(20) != 0
    word = pack_word(mantissas, exponent, random_signs(rng), flag)
    phi = (random_phi(rng), random_phi(rng))
    return Vector(word, phi, random_matrix(rng), rng.randrange(256), rng.randrange(16),
                  rng.randrange(65536), kind)


# ----------------------------------------------------------------------------
# Corner cases
# ----------------------------------------------------------------------------

def alpha_vector(rng):
    # den placed a few steps either side of +-lambda/2 by solving for M11
    # and M22 with phi_v = +-1
    exponent = rng.randrange(0, 6)
    forget = rng.randrange(2, 16)
    scale = exponent + 13
    forgetting = (1 << scale) - ((1 << scale) >> forget)
    threshold = forgetting >> 1
    target = rng.choice((-1, 1)) * (threshold + rng.randrange(-2, 3))
    g = target - forgetting
    signs = random_signs(rng)
    zh = -1 if signs[0] else 1
    zv = -1 if signs[1] else 1
    phi_h = rng.choice((-1, 1)) * (abs(g) // 8000 + 1 + rng.randrange(3))
    phi_v = rng.choice((-1, 1))
    m11 = int(g / (zh * phi_h))
    rest = g - zh * m11 * phi_h
    m22 = rest * zv * phi_v
    assert zh * m11 * phi_h + zv * m22 * phi_v == g
    assert -8192 <= m11 < 8192 and -8192 <= m22 < 8192
    word = pack_word((m11, 0, 0, m22), exponent, signs)
    return Vector(word, (phi_h, phi_v), random_matrix(rng), rng.randrange(1, 256), forget,
                  rng.randrange(65536), "alpha")


def bound_vector(rng):
    # E near k + floor(log2 A) - 2, where a right shift meets the bound
    forget = rng.randrange(2, 16)
    probe = rng.randrange(1, 256)
    bound = tfb.exponent_bound(forget, probe)
    exponent = min(31, max(0, bound + rng.randrange(-1, 5)))
    word = pack_word(normalised_mantissas(rng), exponent, random_signs(rng))
    phi = (random_phi(rng), random_phi(rng))
    return Vector(word, phi, random_matrix(rng), probe, forget, rng.randrange(65536), "bound")


def weak_vector(rng):
    # A word no stronger than the initial one meets a response whose z'Bz
    # is the same for every sign pair, near 0 or near -16 lambda / A, where
    # alpha is held at lambda/2 or the bound acts at E = 0
    signs = random_signs(rng)
    zh = -1 if signs[0] else 1
    zv = -1 if signs[1] else 1
    probe = rng.randrange(8, 256)
    forget = rng.randrange(2, 16)
    exponent = rng.randrange(0, 4)
    if rng.randrange(2) == 0:
        mantissas = (4096, 0, rng.choice((0, rng.randrange(1, 16))), 4096)
    else:
        mantissas = normalised_mantissas(rng)
    diagonal = rng.choice((0.0, -2.0 ** exponent / probe)) * rng.uniform(0.8, 1.2)
    coupling = rng.uniform(-1.5, 1.5)
    response = ((diagonal, coupling), (-coupling, diagonal))
    phi = tuple(max(-4096, min(4095, round(probe * (row[0] * zh + row[1] * zv) + rng.gauss(0.0, 2.0))))
                for row in response)
    word = pack_word(mantissas, exponent, signs)
    return Vector(word, phi, random_matrix(rng), probe, forget, rng.randrange(65536), "weak")


def top_exponent_vector(rng):
    vector = random_vector(rng, "e31")
    word = tfb.CovarianceWord.unpack(vector.word)
    word.exponent = 31
    word.flag = True
    vector.word = word.pack()
    return vector


def zero_vector(rng):
    # Q = 0 gives t = w = 0, which takes every left shift the exponent has
    word = pack_word((0, 0, 0, 0), rng.randrange(32), random_signs(rng))
    phi = (random_phi(rng), random_phi(rng))
    return Vector(word, phi, random_matrix(rng), rng.randrange(256), rng.randrange(16),
                  rng.randrange(65536), "zero")


def saturation_vector(rng):
    # Large motion and error with a small denominator drive the step and D
    # into their limits
    exponent = rng.randrange(0, 4)
    mantissas = [rng.choice((-1, 1)) * rng.randrange(4096, 8192) for _ in range(4)]
    word = pack_word(mantissas, exponent, random_signs(rng))
    phi = (rng.choice((-1, 1)) * rng.randrange(1000, 4096), rng.choice((-1, 1)) * rng.randrange(1000, 4096))
    matrix = tuple(tuple(rng.choice((-2048, 2047, rng.randrange(-2048, 2048))) for _ in range(2))
                   for _ in range(2))
    return Vector(word, phi, matrix, rng.randrange(128, 256), rng.randrange(2, 16),
                  rng.randrange(65536), "saturation")


def is_saturating(vector):
    word = tfb.CovarianceWord.unpack(vector.word)
    shift = min(max(vector.forget, 2), 15)
    result = tfb.rls_update(word, vector.phi, vector.matrix, vector.probe, shift, vector.dither)
    if not result.written:
        return False
    for row in range(2):
        for col in range(2):
            step = (result.error[row] * result.h[col] + tfb.scale_up(vector.dither, result.msb - 24)) >> (result.msb - 8)
            if step != tfb.sat(step, 14) or vector.matrix[row][col] + tfb.sat(step, 14) != result.matrix[row][col]:
                return True
    return False


def initial_vector(rng, floor):
    # The initial word with one plane of motion large and the other about
    # the floor, on the side of z that makes alpha negative. An other plane
    # near 0 puts b at a ratio near 1/2 to phi, where the count decides.
    count = rng.randrange(tfb.DEFER_LIMIT)
    signs = random_signs(rng)
    probe = rng.randrange(32, 256) if rng.randrange(4) else rng.randrange(2, 32)
    used = tfb.floor_used(floor, probe)
    reach = rng.randrange(20, 101)
    if rng.randrange(4) == 0:
        other = rng.randrange(4)
    else:
        other = max(0, used + rng.randrange(-3, 3))
    motion = along_z(signs, rng.randrange(2), -reach, rng.choice((-1, 1)) * other)
    word = pack_word((4096, 0, count, 4096), tfb.INITIAL_EXPONENT, signs)
    return Vector(word, motion, random_matrix(rng), probe, rng.randrange(2, 16),
                  rng.randrange(65536), "initial")


def den_edge_vector(rng):
    # As above with z'phi summing to -16, -12 or -24, which puts den of the
    # initial word near 0, lambda/4 or -lambda/2
    count = rng.randrange(tfb.DEFER_LIMIT)
    signs = random_signs(rng)
    probe = rng.randrange(32, 256) if rng.randrange(4) else rng.randrange(2, 32)
    total = rng.choice((-16, -12, -24))
    reach = rng.randrange(20, 41)
    motion = along_z(signs, rng.randrange(2), -reach, total + reach)
    word = pack_word((4096, 0, count, 4096), tfb.INITIAL_EXPONENT, signs)
    return Vector(word, motion, random_matrix(rng), probe, rng.randrange(2, 16),
                  rng.randrange(65536), "den-edge")


def floor_edge_vector(rng, floor):
    # The initial word with both planes about the floor
    count = rng.randrange(tfb.DEFER_LIMIT)
    probe = rng.randrange(32, 256) if rng.randrange(4) else rng.randrange(2, 32)
    used = tfb.floor_used(floor, probe)
    motion = tuple(rng.choice((-1, 1)) * max(0, used + rng.randrange(-3, 3)) for _ in range(2))
    word = pack_word((4096, 0, count, 4096), tfb.INITIAL_EXPONENT, random_signs(rng))
    return Vector(word, motion, random_matrix(rng), probe, rng.randrange(2, 16),
                  rng.randrange(65536), "floor-edge")


def along_z(signs, large, along, across):
    # Motion whose plane large has z phi = along and the other across
    z = tuple(-1 if sign else 1 for sign in signs)
    motion = [0, 0]
    motion[large] = z[large] * along
    motion[1 - large] = z[1 - large] * across
    return tuple(motion)


def near_den_edge(vector, window=2048):
    word = tfb.CovarianceWord.unpack(vector.word)
    shift = min(max(vector.forget, 2), 15)
    result = tfb.rls_update(word, vector.phi, vector.matrix, vector.probe, shift, vector.dither)
    forgetting = (1 << (word.exponent + 13)) - ((1 << (word.exponent + 13)) >> shift)
    edges = (0, forgetting >> 2, -(forgetting >> 1))
    return any(abs(result.den - edge) <= window for edge in edges)


def near_bound(vector):
    word = tfb.CovarianceWord.unpack(vector.word)
    shift = min(max(vector.forget, 2), 15)
    result = tfb.rls_update(word, vector.phi, vector.matrix, vector.probe, shift, vector.dither)
    if result.shift is None or result.shift <= 0:
        return False
    new_exponent = word.exponent - result.shift
    return abs(new_exponent - tfb.exponent_bound(shift, vector.probe)) <= 1


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes RLS update vectors from the reference model")
    parser.add_argument("output", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random", type=int, default=4000)
    parser.add_argument("--corners", type=int, default=250)
    parser.add_argument("--floor", type=int, default=0, help="MOTION_FLOOR of the run, 0 to 255")
    arguments = parser.parse_args()
    if not 0 <= arguments.floor <= 255:
        parser.error("--floor must lie in 0 to 255")

    rng = random.Random(arguments.seed)
    vectors = [random_vector(rng) for _ in range(arguments.random)]
    vectors += [alpha_vector(rng) for _ in range(arguments.corners)]
    vectors += [top_exponent_vector(rng) for _ in range(arguments.corners)]
    vectors += [zero_vector(rng) for _ in range(arguments.corners // 5)]
    vectors += [weak_vector(rng) for _ in range(2 * arguments.corners)]

    found = []
    while len(found) < arguments.corners:
        candidate = bound_vector(rng)
        if near_bound(candidate):
            found.append(candidate)
    vectors += found

    found = []
    while len(found) < arguments.corners:
        candidate = saturation_vector(rng)
        if is_saturating(candidate):
            found.append(candidate)
    vectors += found

    # Deferral of the initial word, whose second class needs a floor
    if arguments.floor > 0:
        vectors += [initial_vector(rng, arguments.floor) for _ in range(4 * arguments.corners)]
        vectors += [floor_edge_vector(rng, arguments.floor) for _ in range(arguments.corners)]
        found = []
        while len(found) < 2 * arguments.corners:
            candidate = den_edge_vector(rng)
            if near_den_edge(candidate):
                found.append(candidate)
        vectors += found

    rng.shuffle(vectors)
    counts = Counter()
    lines = []
    for vector in vectors:
        text, status = vector.line(arguments.floor)
        counts[(vector.kind, status)] += 1
        lines.append(text)
    arguments.output.write_text("\n".join(lines) + "\n")

    print(f"rls_vectors: {len(vectors)} vectors in {arguments.output}, floor {arguments.floor}")
    for (kind, status), count in sorted(counts.items()):
        print(f"  {kind:<11} {status:<8} {count}")


if __name__ == "__main__":
    main()
