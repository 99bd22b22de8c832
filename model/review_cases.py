#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# review_cases.py
# Closed-loop runs of the design review cases
# ----------------------------------------------------------------------------

import math

import beam
import convergence
import tfb_model as tfb

TURNS = 24000
RESPONSE = convergence.RESPONSES["coupled"]
TAPS = (-0.5, -0.5)
PROBE = 32
FORGET = 10
MOTION_FLOOR = 16


def slot_loop(response, start, taps, seed=1, limit=2047, motion_floor=MOTION_FLOOR):
    return beam.SlotLoop(beam.Bunch(response, seed), beam.q14_taps(taps), lane=convergence.LANE,
                         slot=convergence.SLOT, matrix=start, probe=PROBE, forget=FORGET, limit=(limit, limit),
                         motion_floor=motion_floor)


def errors_from(updates, response, first_turn=0):
    return [(update.turn, beam.identification_error(update.matrix, response))
            for update in updates if update.turn >= first_turn]


def motion_rms(record):
    return math.sqrt((record.phi_square[0] + record.phi_square[1]) / (2 * max(record.phi_count, 1)))


# ----------------------------------------------------------------------------
# R1: identification against the feedback's own control law
# ----------------------------------------------------------------------------

# Case R1 under the beam model of the convergence table: response -1 in
# both planes, taps T(0) = T(1) = -0.5 times the scale, reset matrix
R1_RESPONSE = ((-1.0, 0.0), (0.0, -1.0))


def case_r1(tap_scale, seed=1):
    taps = (-0.5 * tap_scale, -0.5 * tap_scale)
    loop = slot_loop(R1_RESPONSE, tfb.IDENTITY, taps, seed)
    record = loop.run(TURNS, measure_from=convergence.SETTLED_FROM)
    errors = errors_from(record.updates, R1_RESPONSE)
    return {
        "settle": convergence.settle_turn(errors),
        "final": errors[-1][1],
        "motion": motion_rms(record),
        "start_growth": convergence.growth_per_turn(R1_RESPONSE, tfb.IDENTITY, taps),
        "target_growth": convergence.growth_per_turn(R1_RESPONSE, beam.inverse_q10(R1_RESPONSE), taps),
    }


# ----------------------------------------------------------------------------
# V2: kicks pinned at the limit
# ----------------------------------------------------------------------------

V2_LIMIT = 64


def case_v2(seed=1):
    loop = slot_loop(RESPONSE, tfb.IDENTITY, TAPS, seed, limit=V2_LIMIT)
    largest = 0
    for _ in range(TURNS):
        kick = loop.step()
        largest = max(largest, abs(kick[0]), abs(kick[1]))
    record = loop.record
    errors = errors_from(record.updates, RESPONSE)
    return {
        "settle": convergence.settle_turn(errors),
        "final": errors[-1][1],
        "limited_share": record.limited / record.kicks,
        "over_limit": record.over_limit,
        "largest_kick": largest,
    }


# ----------------------------------------------------------------------------
# V3: beam loss, dead plane and empty slot
# ----------------------------------------------------------------------------

V3_WINDOWS = {
    "loss": (8000, 12000),
    "dead plane": (8000, 12000),
    "empty slot": (0, 8000),
    "empty slot, ADC noise": (0, 8000),
}
V3_EMPTY_NOISE = 2.0
# Allowed drift of any D entry from its value before the window, Q2.10
V3_DRIFT = 256


def set_presence(present):
    def apply(bunch):
        bunch.present = present
    return apply


def set_vertical(live):
    def apply(bunch):
        bunch.live[1] = live
    return apply


def case_v3(kind, seed=1, motion_floor=MOTION_FLOOR):
    start, end = V3_WINDOWS[kind]
    if kind == "dead plane":
        events = {start: set_vertical(False), end: set_vertical(True)}
    else:
        events = {start: set_presence(False), end: set_presence(True)}
    loop = slot_loop(RESPONSE, tfb.IDENTITY, TAPS, seed, motion_floor=motion_floor)
    if kind == "empty slot, ADC noise":
        loop.bunch.empty_noise = V3_EMPTY_NOISE
    record = loop.run(TURNS, events=events)

    before = [update.matrix for update in record.updates if update.turn < start]
    reference = before[-1] if before else tfb.IDENTITY
    during = [update for update in record.updates if start <= update.turn < end]
    entries = [(update.matrix[row][col], reference[row][col])
               for update in during for row in range(2) for col in range(2)]
    errors = errors_from(record.updates, RESPONSE, end)
    settle = convergence.settle_turn(errors)
    statuses = {}
    for update in during:
        statuses[update.status] = statuses.get(update.status, 0) + 1
    return {
        "reference": reference,
        "drift": max((abs(value - old) for value, old in entries), default=0),
        "largest": max((abs(value) for value, _ in entries), default=0),
        "statuses": statuses,
        "settle": None if settle is None else settle - end,
        "final": errors[-1][1],
    }


# ----------------------------------------------------------------------------
# Skip guards and covariance range
# ----------------------------------------------------------------------------

def case_guards(seed=2):
    # The reset D inverts the vertical plane, and the motion that grows
    # before the first updates meets both guards just above the weak prior
    loop = slot_loop(convergence.RESPONSES["diag(1, -1)"], tfb.IDENTITY, convergence.TAPS["-0.3/-0.3"], seed)
    record = loop.run(TURNS)
    errors = errors_from(record.updates, convergence.RESPONSES["diag(1, -1)"])
    return record, convergence.settle_turn(errors), errors[-1][1]


def case_covariance(seed=1, motion_floor=MOTION_FLOOR):
    # Normal operation, a beam loss long enough to reach the exponent bound
    # and the return
    events = {6000: set_presence(False), 20000: set_presence(True)}
    loop = slot_loop(RESPONSE, tfb.IDENTITY, TAPS, seed, motion_floor=motion_floor)
    return loop.run(30000, events=events).updates


# ----------------------------------------------------------------------------
# V4: no update without a probe, with feedback off or in the guard
# ----------------------------------------------------------------------------

V4_TURNS = 24
V4_PROBE_LINE = 600 + 6 * tfb.SLOTS + 210
V4_FEEDBACK_OFF_LINE = 600 + 16 * tfb.SLOTS + 77


def v4_stream(turns=V4_TURNS, lead=600):
    words = [0] * lead
    for turn in range(turns):
        for slot in range(tfb.SLOTS):
            samples = []
            for lane in range(tfb.LANES):
                phase = 2 * math.pi * (0.21 * turn + 0.013 * (4 * slot + lane))
                samples.append((round(300 * math.cos(phase)) + (slot * 7 + turn * 3) % 11 - 5,
                                round(250 * math.sin(1.1 * phase)) + (slot * 5 + turn) % 7 - 3))
            words.append(tfb.pack_adc(slot == 0, samples))
    return words


def case_v4():
    config = tfb.Config(fir_taps=3, fb_en=True, adapt_en=True, forget=FORGET, probe=0)
    config.active_taps = [-8192, 0, 0, -8192, -8192, 0, 0, -8192] + [0] * 8
    writes = {V4_PROBE_LINE: [(tfb.ADDR_PROBE, PROBE)], V4_FEEDBACK_OFF_LINE: [(tfb.ADDR_CTRL, 2)]}
    processor = tfb.Processor(config, trace=True)
    snapshots = (V4_PROBE_LINE, V4_FEEDBACK_OFF_LINE + tfb.SLOTS)
    matrices = {}
    for line, word in enumerate(v4_stream()):
        for address, data in writes.get(line, ()):
            processor.write(address, data)
        if line in snapshots:
            matrices[line] = [list(lane) for lane in processor.matrix]
        marker, samples = tfb.unpack_adc(word)
        processor.cycle(marker, samples)
    matrices["end"] = [list(lane) for lane in processor.matrix]
    updates = [event for event in processor.events if event[0] == "update"]
    return processor, updates, matrices


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def report():
    for scale in (1, 4):
        figures = case_r1(scale)
        print(f"R1 taps x{scale}: turns to 5% {figures['settle']}, final {figures['final']:.3f}, "
              f"rms motion {figures['motion']:.1f}, growth per turn at start {figures['start_growth']:.3f}, "
              f"at D = B^-1 {figures['target_growth']:.3f}")
    figures = case_v2()
    print(f"V2 KICK_LIMIT {V2_LIMIT}: limited {100 * figures['limited_share']:.2f}% of feedback kicks, "
          f"largest applied {figures['largest_kick']}, over the limit {figures['over_limit']}, "
          f"turns to 5% {figures['settle']}, final {figures['final']:.3f}")
    for kind in V3_WINDOWS:
        figures = case_v3(kind)
        print(f"V3 {kind} in turns {V3_WINDOWS[kind]}: D before {figures['reference']}, drift {figures['drift']}, "
              f"largest entry {figures['largest']}, updates {figures['statuses']}, "
              f"turns to 5% after return {figures['settle']}, final {figures['final']:.3f}")
    record, settle, final = case_guards()
    print(f"Guards: skips {record.skips}, turns to 5% {settle}, final {final:.3f}")
    processor, updates, _ = case_v4()
    counts = {"UPDATES": processor.read(tfb.ADDR_UPDATES)}
    counts.update({cause: processor.skips[cause] for cause in tfb.SKIP_CAUSES})
    print(f"V4: {counts}")


if __name__ == "__main__":
    report()
