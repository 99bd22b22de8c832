# ----------------------------------------------------------------------------
# review_cases.py
# Closed-loop beam runs of the plan review cases
# ----------------------------------------------------------------------------

import math
import random

import tfb_model as tfb

LANE = 0
SLOT = 5


# ----------------------------------------------------------------------------
# Beam and loop
# ----------------------------------------------------------------------------

def adc(value):
    return max(-2048, min(2047, math.floor(value + 0.5)))


def make_config(taps, forget):
    config = tfb.Config(fir_taps=len(taps), fb_en=True, adapt_en=True, forget=forget)
    config.active_taps = [0] * 16
    for j, tap in enumerate(taps):
        for row in range(2):
            for col in range(2):
                config.active_taps[4 * j + 2 * row + col] = tap[row][col]
    return config


def closed_loop(config, turns, response, tune, start, drive=None, injections=None, damping=1.0):
    # One slot of lane 0. Every turn the slot's sample goes through the lane,
    # the merge and the RLS schedule, and the applied kick is fed back through
    # x(n+1) = 2 r cos(mu) x(n) - r^2 x(n-1) + R kick(n) + drive(n), with the
    # damping factor r per turn.
    processor = tfb.Processor(config)
    previous = list(start)
    position = list(start)
    cosine = 2 * damping * math.cos(2 * math.pi * tune)
    injections = injections or {}
    updates = []

    for turn in range(turns):
        if turn in injections:
            for plane in range(2):
                position[plane] += injections[turn][plane]
                previous[plane] += injections[turn][plane]

        sample = (adc(position[0]), adc(position[1]))
        valid = turn >= 3
        observation = processor.lane_sample(LANE, SLOT, valid, sample)
        switch = config.fb_en and valid
        applied = processor.merge(observation.kick, switch)
        before = processor.updates
        processor.rls_step(SLOT, turn, {LANE: observation}, {LANE: applied}, switch)
        if processor.updates != before:
            word = processor.banks[LANE][SLOT]
            updates.append({"turn": turn, "phi": observation.phi, "kick": applied,
                            "matrix": processor.matrix[LANE][SLOT],
                            "word": (word.m11, word.m12, word.m22, word.exponent)})

        push = drive(turn) if drive else (0.0, 0.0)
        following = [cosine * position[plane] - damping ** 2 * previous[plane]
                     + response[plane][0] * applied[0] + response[plane][1] * applied[1]
                     + push[plane]
                     for plane in range(2)]
        previous, position = position, following
    return updates


def covariance(word):
    m11, m12, m22, exponent = word
    scale = 2.0 ** -(exponent + 10)
    return m11 * scale, m12 * scale, m22 * scale


def eigenvalues(word):
    p11, p12, p22 = covariance(word)
    mean = (p11 + p22) / 2
    spread = math.hypot((p11 - p22) / 2, p12)
    return mean - spread, mean + spread


def along(word, direction):
    p11, p12, p22 = covariance(word)
    norm = direction[0] ** 2 + direction[1] ** 2
    return (p11 * direction[0] ** 2 + 2 * p12 * direction[0] * direction[1]
            + p22 * direction[1] ** 2) / norm


# ----------------------------------------------------------------------------
# Case 1: the RLS fits the feedback's own control law
# ----------------------------------------------------------------------------

# The response is negative so that D = 1 damps the loop at the start and the
# inverse response, -1, is held exactly in Q2.10.
CASE1_RESPONSE = -1.0
CASE1_TURNS = 2000
CASE1_NOISE = 20.0


def case1(tap_scale, response=CASE1_RESPONSE, forget=4, seed=11):
    tap = tfb.sat(round(-0.5 * tap_scale * 16384), 16)
    taps = [[[tap, 0], [0, tap]], [[tap, 0], [0, tap]]]
    noise = random.Random(seed)
    updates = closed_loop(make_config(taps, forget), CASE1_TURNS,
                          response=((response, 0.0), (0.0, response)),
                          tune=0.25, start=(100.0, 0.0),
                          drive=lambda turn: (noise.uniform(-CASE1_NOISE, CASE1_NOISE), 0.0))
    return [update["matrix"][0][0] for update in updates], updates


# ----------------------------------------------------------------------------
# Case 3: covariance range over an injection transient
# ----------------------------------------------------------------------------

CASE3_DIRECTION = (2, 1)
CASE3_TURNS = 1200
CASE3_INJECTIONS = {400: (100.0, 50.0), 720: (1000.0, 500.0)}
# The ring itself damps each transient, because the adapted feedback stops
# damping along the motion after the first one.
CASE3_DAMPING = 0.98


def case3(forget=4, seed=13):
    tap = 4096
    taps = [[[0, 0], [0, 0]], [[tap, 0], [0, tap]]]
    noise = random.Random(seed)

    def drive(turn):
        push = noise.uniform(-3.0, 3.0)
        return (push, push / 2)

    return closed_loop(make_config(taps, forget), CASE3_TURNS,
                       response=((1.0, 0.2), (0.1, 1.0)),
                       tune=0.25, start=(10.0, 5.0), drive=drive,
                       injections=CASE3_INJECTIONS, damping=CASE3_DAMPING)


def report():
    for scale in (1, 4):
        values, _ = case1(scale)
        print(f"case 1, taps x{scale}: D00 per update " + " ".join(str(value) for value in values))
    updates = case3()
    for update in updates:
        low, high = eigenvalues(update["word"])
        print(f"case 3, turn {update['turn']:4d} phi {update['phi']} word {update['word']} "
              f"eig {low:.3e} {high:.3e} along {along(update['word'], CASE3_DIRECTION):.3e} "
              f"D {update['matrix']}")


if __name__ == "__main__":
    report()
