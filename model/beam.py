# ----------------------------------------------------------------------------
# beam.py
# Closed-loop beam model of one slot and its engine
# ----------------------------------------------------------------------------

import math
import random
from dataclasses import dataclass, field

import tfb_model as tfb

TUNES = (0.05, 0.075)
KICKER_PHASES = (2 * math.pi / 3, 7 * math.pi / 12)
DAMPING = 0.999
NOISE = 2.0
VALID_TURN = 3
LFSR_PERIOD = 65535
LFSR_STATES = tfb.lfsr_sequence(LFSR_PERIOD)


def adc(value):
    return max(-2048, min(2047, math.floor(value + 0.5)))


def q14_taps(per_turn, fir_taps=3):
    # One scalar per turn, applied as that multiple of the identity
    taps = []
    for j in range(fir_taps):
        value = tfb.sat(round(per_turn[j] * 16384), 16) if j < len(per_turn) else 0
        taps.append(((value, 0), (0, value)))
    return taps


def inverse_q10(response):
    (a, b), (c, d) = response
    det = a * d - b * c
    inverse = ((d / det, -b / det), (-c / det, a / det))
    return tuple(tuple(tfb.sat(round(value * 1024), 12) for value in row) for row in inverse)


def identification_error(matrix, response):
    worst = 0.0
    for row in range(2):
        for col in range(2):
            value = sum(matrix[row][k] / 1024 * response[k][col] for k in range(2))
            worst = max(worst, abs(value - (1.0 if row == col else 0.0)))
    return worst


# ----------------------------------------------------------------------------
# Bunch
# ----------------------------------------------------------------------------

class Bunch:

    def __init__(self, response, seed, tunes=TUNES, kicker_phases=KICKER_PHASES,
                 damping=DAMPING, noise=NOISE, start=(0.0, 0.0)):
        mu = [2 * math.pi * tune for tune in tunes]
        self.cosine = [2 * damping * math.cos(value) for value in mu]
        self.decay = damping * damping
        self.gain1 = [math.sin(mu[plane] - kicker_phases[plane]) for plane in range(2)]
        self.gain2 = [damping * math.sin(kicker_phases[plane]) for plane in range(2)]

        # Kicker drive chosen so that phi responds to a kick with exactly B
        self.drive_matrix = [[response[row][col] / self.gain1[row] for col in range(2)] for row in range(2)]
        self.noise = noise
        self.random = random.Random(seed)
        self.position = list(start)
        self.previous = list(start)
        self.drive_previous = [0.0, 0.0]
        self.present = True
        self.live = [True, True]

        # ADC noise read while the bucket is empty, rms LSB
        self.empty_noise = 0.0

    def sample(self):
        if not self.present:
            if self.empty_noise:
                return tuple(adc(self.random.gauss(0.0, self.empty_noise)) for _ in range(2))
            return (0, 0)
        return tuple(adc(self.position[plane]) if self.live[plane] else 0 for plane in range(2))

    def step(self, kick):
        if not self.present:
            self.position = [0.0, 0.0]
            self.previous = [0.0, 0.0]
            self.drive_previous = [0.0, 0.0]
            return
        drive = [self.drive_matrix[row][0] * kick[0] + self.drive_matrix[row][1] * kick[1] for row in range(2)]
        following = []
        for plane in range(2):
            if not self.live[plane]:
                following.append(0.0)
                continue
            following.append(self.cosine[plane] * self.position[plane] - self.decay * self.previous[plane]
                             + self.gain1[plane] * drive[plane] + self.gain2[plane] * self.drive_previous[plane]
                             + self.random.gauss(0.0, self.noise))
        self.previous, self.position = self.position, following
        self.drive_previous = drive


# ----------------------------------------------------------------------------
# One slot through lane, merge and engine
# ----------------------------------------------------------------------------

@dataclass
class UpdateRecord:
    turn: int
    matrix: tuple
    status: str
    exponent: int
    mantissas: tuple


@dataclass
class SlotRecord:
    turns: int = 0
    updates: list = field(default_factory=list)
    skips: dict = field(default_factory=lambda: dict.fromkeys(tfb.SKIP_CAUSES, 0))
    kicks: int = 0
    limited: int = 0
    over_limit: int = 0
    phi_square: list = field(default_factory=lambda: [0.0, 0.0])
    phi_count: int = 0


class SlotLoop:
    # Follows one slot of the cycle-level processor, with every observation
    # valid from turn 3 and the LFSR stepping once per valid cycle.

    def __init__(self, bunch, taps, lane=0, slot=5, matrix=tfb.IDENTITY, probe=32, forget=10,
                 limit=(2047, 2047), gains=(16384, 16384), word=None, motion_floor=16):
        self.bunch = bunch
        self.taps = taps
        self.lane = lane
        self.slot = slot
        self.matrix = matrix
        self.probe = probe
        self.forget = min(max(forget, 2), 15)
        self.limit = list(limit)
        self.gains = gains
        self.word = word or tfb.CovarianceWord()
        self.motion_floor = motion_floor
        self.history = []
        self.turn = 0
        self.record = SlotRecord()

    def lfsr_state(self):
        if self.turn < VALID_TURN:
            return tfb.LFSR_SEED
        return LFSR_STATES[((self.turn - VALID_TURN) * tfb.SLOTS + self.slot) % LFSR_PERIOD]

    def step(self, measure_from=0):
        record = self.record
        sample = self.bunch.sample()
        x = tuple(tfb.gained_sample(sample[plane], self.gains[plane]) for plane in range(2))
        valid = self.turn >= VALID_TURN
        phase = (self.slot + self.turn) % tfb.PHASES
        selected = tfb.phase_lane(phase) == self.lane
        kick = (0, 0)

        if valid:
            fir = tfb.fir_output(self.taps, ([x] + self.history)[:len(self.taps)])
            phi = (x[0] - self.history[0][0], x[1] - self.history[0][1])
            feedback = tfb.decouple(self.matrix, fir)
            state = self.lfsr_state()
            probing = selected and phase % 2 == 1 and 0 < self.probe <= min(self.limit)
            signs = tfb.probe_signs(state)
            kick = tfb.merge_kick(feedback, self.limit, self.probe, signs if probing else None)

            # Kick and motion figures
            if self.turn >= measure_from:
                feedback_limit = [max(value - self.probe, 0) for value in self.limit]
                record.kicks += 2
                record.limited += sum(abs(feedback[plane]) > feedback_limit[plane] for plane in range(2))
                record.over_limit += sum(abs(kick[plane]) > self.limit[plane] for plane in range(2))
                record.phi_square[0] += phi[0] ** 2
                record.phi_square[1] += phi[1] ** 2
                record.phi_count += 1

            if selected and phase % 2 == 1:
                self.word.hold_probe(signs, probing)
            elif selected:
                self.update(phi, state)
        elif selected and phase % 2 == 1:
            self.word.hold_probe(tfb.probe_signs(tfb.LFSR_SEED), False)
        elif selected:
            record.skips["valid"] += 1

        self.history = [x] + self.history[:2]
        self.bunch.step(kick)
        self.turn += 1
        record.turns = self.turn
        return kick

    def update(self, phi, state):
        record = self.record
        if not self.word.flag:
            record.skips["flag"] += 1
            return
        if tfb.below_floor(phi, tfb.floor_used(self.motion_floor, self.probe)):
            status = "motion"
        else:
            result = tfb.rls_update(self.word, phi, self.matrix, self.probe, self.forget, state,
                                    tfb.floor_used(self.motion_floor, self.probe))
            status = result.status
            if result.written:
                self.word = result.word
                self.matrix = result.matrix
        if status != "written":
            record.skips[status] += 1
        record.updates.append(UpdateRecord(self.turn, self.matrix, status, self.word.exponent,
                                           self.word.mantissas))

    def run(self, turns, measure_from=0, events=None):
        # Events maps a turn to a callable applied to the bunch before it
        events = events or {}
        for _ in range(turns):
            if self.turn in events:
                events[self.turn](self.bunch)
            self.step(measure_from)
        return self.record
