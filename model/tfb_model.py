# ----------------------------------------------------------------------------
# tfb_model.py
# Bit-exact sample-level reference model of the processor
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

LANES = 4
SLOTS = 496
PHASES = 8
IDENTITY = ((1024, 0), (0, 1024))
GUARD_CYCLES = 496
LFSR_SEED = 0xACE1

ADDR_CTRL = 0x004
ADDR_FORGET = 0x00C
ADDR_KICK_LIMIT = 0x010
ADDR_COMMIT = 0x014
ADDR_UPDATES = 0x018
ADDR_PROBE = 0x01C
SKIP_CAUSES = ("guard", "valid", "flag", "alpha", "bound", "motion")
ADDR_SKIP = {cause: 0x020 + 4 * index for index, cause in enumerate(SKIP_CAUSES)}
ADDR_MOTION_FLOOR = 0x038
READ_ONLY = (0x000, ADDR_UPDATES) + tuple(ADDR_SKIP.values())


# ----------------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------------

def round_shift(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def scale_up(value, bits):
    return value << bits if bits >= 0 else value >> -bits


# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------

@dataclass
class Config:
    fir_taps: int = 4
    fb_en: bool = False
    adapt_en: bool = False
    forget: int = 10
    probe: int = 0
    motion_floor: int = 16
    limit: list = field(default_factory=lambda: [2047, 2047])
    gains: list = field(default_factory=lambda: [[16384, 16384] for _ in range(LANES)])
    shadow_taps: list = field(default_factory=lambda: [0] * 16)
    active_taps: list = field(default_factory=lambda: [0] * 16)

    def write(self, address, data):
        address &= 0xFFC
        if address == ADDR_CTRL:
            self.fb_en = bool(data & 1)
            self.adapt_en = bool(data & 2)
        elif address == ADDR_FORGET:
            self.forget = data & 0xF
        elif address == ADDR_KICK_LIMIT:
            self.limit = [data & 0x7FF, (data >> 16) & 0x7FF]
        elif address == ADDR_COMMIT:
            if data & 1:
                self.commit()
        elif address == ADDR_PROBE:
            self.probe = data & 0xFF
        elif address == ADDR_MOTION_FLOOR:
            self.motion_floor = data & 0xFF
        elif 0x100 <= address < 0x100 + 4 * LANES:
            lane = (address - 0x100) // 4
            self.gains[lane] = [to_signed(data, 16), to_signed(data >> 16, 16)]
        elif 0x200 <= address < 0x200 + 16 * self.fir_taps:
            self.shadow_taps[(address - 0x200) // 4] = to_signed(data, 16)
        elif address not in READ_ONLY:
            raise ValueError(f"no writable register at 0x{address:03x}")

    def commit(self):
        self.active_taps = list(self.shadow_taps)

    @classmethod
    def from_writes(cls, writes, fir_taps=4):
        config = cls(fir_taps=fir_taps)
        for address, data in writes:
            config.write(address, data)
        return config

    @property
    def forget_shift(self):
        return min(max(self.forget, 2), 15)

    @property
    def feedback_limit(self):
        return [max(limit - self.probe, 0) for limit in self.limit]

    @property
    def probe_allowed(self):
        # The switch is checked by the caller
        return self.adapt_en and 0 < self.probe <= min(self.limit)

    @property
    def taps(self):
        return [[[self.active_taps[4 * j + 2 * r + c] for c in range(2)]
                 for r in range(2)]
                for j in range(self.fir_taps)]


# ----------------------------------------------------------------------------
# Lane datapath
# ----------------------------------------------------------------------------

def gained_sample(sample, gain):
    return sat(round_shift(sample * gain, 14), 12)


def fir_output(taps, turns):
    result = []
    for row in range(2):
        total = 0
        for j, tap in enumerate(taps):
            for col in range(2):
                total += tap[row][col] * turns[j][col]
        result.append(sat(round_shift(total, 14), 12))
    return tuple(result)


def decouple(matrix, fir):
    return tuple(sat(round_shift(matrix[row][0] * fir[0] + matrix[row][1] * fir[1], 10), 12)
                 for row in range(2))


def limit_kick(kick, limit):
    return tuple(max(-limit[plane], min(limit[plane], kick[plane])) for plane in range(2))


def merge_kick(kick, limit, probe, signs):
    # Feedback limited to KICK_LIMIT - A, then the probe added in full
    limited = limit_kick(kick, [max(value - probe, 0) for value in limit])
    if signs is None:
        return limited
    return tuple(limited[plane] + probe * signs[plane] for plane in range(2))


# ----------------------------------------------------------------------------
# Probe sequence
# ----------------------------------------------------------------------------

def lfsr_next(state):
    feedback = (state >> 15 ^ state >> 13 ^ state >> 12 ^ state >> 10) & 1
    return (state << 1 & 0xFFFF) | feedback


def probe_signs(state):
    return (-1 if state & 1 else 1, -1 if state >> 8 & 1 else 1)


def lfsr_sequence(count, state=LFSR_SEED):
    states = []
    for _ in range(count):
        states.append(state)
        state = lfsr_next(state)
    return states


# ----------------------------------------------------------------------------
# RLS arithmetic
# ----------------------------------------------------------------------------

@dataclass
class CovarianceWord:
    m11: int = 4096
    m12: int = 0
    m21: int = 0
    m22: int = 4096
    exponent: int = 3
    sign_h: int = 0
    sign_v: int = 0
    flag: bool = False

    @property
    def mantissas(self):
        return (self.m11, self.m12, self.m21, self.m22)

    @property
    def signs(self):
        return (-1 if self.sign_h else 1, -1 if self.sign_v else 1)

    def hold_probe(self, signs, flag):
        self.sign_h = int(signs[0] < 0)
        self.sign_v = int(signs[1] < 0)
        self.flag = bool(flag)

    def pack(self):
        return (to_unsigned(self.m11, 14)
                | to_unsigned(self.m12, 14) << 14
                | to_unsigned(self.m21, 14) << 28
                | to_unsigned(self.m22, 14) << 42
                | to_unsigned(self.exponent, 5) << 56
                | self.sign_h << 61
                | self.sign_v << 62
                | int(self.flag) << 63)

    @classmethod
    def unpack(cls, word):
        return cls(m11=to_signed(word, 14),
                   m12=to_signed(word >> 14, 14),
                   m21=to_signed(word >> 28, 14),
                   m22=to_signed(word >> 42, 14),
                   exponent=word >> 56 & 0x1F,
                   sign_h=word >> 61 & 1,
                   sign_v=word >> 62 & 1,
                   flag=bool(word >> 63 & 1))


INITIAL_EXPONENT = 3

# Lowest E that an update of a weak word may write
WEAK_BOUND = 1

# Updates of the initial word that a deferral may keep, counted in M21
DEFER_LIMIT = 15


def exponent_bound(forget, probe):
    return forget + probe.bit_length() - 2


def weak_prior(exponent):
    # No stronger than the initial word, so the data must still be allowed
    # to grow Q
    return exponent <= INITIAL_EXPONENT


def initial_class(word):
    # The initial word, with the count of its deferred updates in M21
    return (word.exponent == INITIAL_EXPONENT and word.m11 == word.m22 == 4096 and word.m12 == 0
            and 0 <= word.m21 < DEFER_LIMIT)


def normalise(w, exponent):
    length = max(abs(value) for value in w).bit_length()
    shift = length - 13
    if shift > 0:
        return tuple(value >> shift for value in w), exponent - shift, shift
    if length == 0:
        left = 31 - exponent
    else:
        left = min(-shift, 31 - exponent)
    return tuple(value << left for value in w), exponent + left, -left


@dataclass
class UpdateResult:
    status: str
    word: CovarianceWord
    matrix: tuple
    b: tuple = None
    a: tuple = None
    g: int = None
    den: int = None
    msb: int = None
    rm: int = None
    h: tuple = None
    error: tuple = None
    t: tuple = None
    w: tuple = None
    shift: int = None
    held_matrix: bool = False
    deferred: bool = False

    @property
    def written(self):
        return self.status == "written"


def floor_used(floor, probe):
    # Held to A/2, so that a present bunch's probe response stays above it
    return min(floor, probe >> 1)


def gain_meets_motion(b, phi, g, share=4):
    # |b'phi| at least a quarter of |b|_1 |phi|_max, or the share given
    return share * abs(g) >= (abs(b[0]) + abs(b[1])) * max(abs(phi[0]), abs(phi[1]))


def below_floor(phi, floor):
    return abs(phi[0]) < floor and abs(phi[1]) < floor


def rls_update(word, phi, matrix, probe, forget, dither, floor=0):
    # Skipped updates return the word and matrix unchanged, with the
    # intermediates computed so far. The floor in use only selects the weak
    # word rule.
    m11, m12, m21, m22 = word.mantissas
    zh, zv = word.signs
    phi_h, phi_v = phi
    scale = word.exponent + 13

    # Steps 1 to 3
    b = (zh * m11 + zv * m21, zh * m12 + zv * m22)
    a = (m11 * phi_h + m12 * phi_v, m21 * phi_h + m22 * phi_v)
    g = b[0] * phi_h + b[1] * phi_v
    # lambda 2^c as 2^c - (2^c >>> k), which stays an integer for k > c
    forgetting = (1 << scale) - ((1 << scale) >> forget)
    den = forgetting + g
    result = UpdateResult("alpha", word, matrix, b=b, a=a, g=g, den=den)
    # A weak word whose motion reaches the floor in both planes is neither
    # held by the bound nor skipped at alpha. A single noise sample over the
    # floor of an empty slot rarely reaches it in both.
    prior_open = weak_prior(word.exponent) and min(abs(phi_h), abs(phi_v)) >= floor
    if abs(den) < forgetting >> 1:
        if not prior_open:
            return result
        # A weak word takes |alpha| as lambda/2, which weights the sample by
        # 2/3 to 2 and keeps Q and D consistent
        den = -(forgetting >> 1) if den < 0 else forgetting >> 1

    # Step 4, reciprocal
    msb = abs(den).bit_length() - 1
    dm = scale_up(abs(den), 15 - msb)
    rm = min((1 << 31) // dm, (1 << 16) - 1)
    sign = -1 if den < 0 else 1

    # Steps 5 and 6, gain row and error
    h = tuple(round_shift(sign * value * rm, 14) for value in b)
    signs = word.signs
    error = tuple(sat(probe * signs[row] - round_shift(matrix[row][0] * phi_h + matrix[row][1] * phi_v, 10), 16)
                  for row in range(2))

    # Step 7, slot matrix with dither
    step = msb - 8
    dither_matrix = scale_up(dither, msb - 24)
    new_matrix = tuple(tuple(sat(matrix[row][col] + sat((error[row] * h[col] + dither_matrix) >> step, 14), 12)
                             for col in range(2))
                       for row in range(2))

    # A weak word whose gain row is nearly orthogonal to the motion would
    # move D in directions that the sample does not show, so D is held. Q
    # still takes the sample, and the next one meets a word that holds both.
    held_matrix = weak_prior(word.exponent) and not gain_meets_motion(b, phi, g)
    if held_matrix:
        new_matrix = matrix

    # Steps 8 and 9, covariance and forgetting, with a rounded to 18 bits
    a_short = tuple(round_shift(value, 10) for value in a)
    t = tuple(m - round_shift(a_short[row] * h[col], msb - 8)
              for (row, col), m in zip(((0, 0), (0, 1), (1, 0), (1, 1)), word.mantissas))
    dither_forget = dither >> (16 - forget)
    w = tuple(value + ((value + dither_forget) >> forget) + round_shift(value, 2 * forget) for value in t)

    # Step 10, normalisation and exponent bound, which a weak word meets at 1
    mantissas, exponent, shift = normalise(w, word.exponent)
    result.msb, result.rm, result.h, result.error, result.t, result.w, result.shift = msb, rm, h, error, t, w, shift
    result.held_matrix = held_matrix
    bound = WEAK_BOUND if prior_open else exponent_bound(forget, probe)
    if shift > 0 and exponent < bound:
        result.status = "bound"
        return result
    assert 0 <= exponent <= 31 and all(-8192 <= value < 8192 for value in mantissas)
    result.status = "written"
    # An update of the initial word with alpha below lambda/4 is deferred
    # where its motion reaches the floor in both planes and it grows Q, or
    # where its motion misses the floor in a plane, alpha is negative and b
    # lies at a ratio below 1/2 to phi. D is kept and the word is written
    # back unchanged but for the count in M21. Where the response has sign
    # pairs with a larger alpha, one of them is taken first; where it has
    # none, the step is taken once DEFER_LIMIT updates have been deferred.
    if prior_open:
        deferred = shift > 0
    else:
        deferred = result.den < 0 and not gain_meets_motion(b, phi, g, share=2)
    if result.den < forgetting >> 2 and deferred and initial_class(word):
        result.deferred = True
        result.held_matrix = True
        result.word = CovarianceWord(4096, 0, word.m21 + 1, 4096, INITIAL_EXPONENT, word.sign_h, word.sign_v,
                                     word.flag)
        return result
    result.word = CovarianceWord(*mantissas, exponent, word.sign_h, word.sign_v, word.flag)
    result.matrix = new_matrix
    return result


# ----------------------------------------------------------------------------
# Processor
# ----------------------------------------------------------------------------

@dataclass
class Observation:
    kick: tuple
    phi: tuple
    matrix: tuple
    valid: bool


def phase_lane(phase):
    if phase % 2 == 0:
        return phase // 2
    return (phase + 1) // 2 % LANES


class Processor:

    def __init__(self, config, trace=False):
        self.config = config
        self.history = [[None] * SLOTS for _ in range(LANES)]
        self.matrix = [[IDENTITY] * SLOTS for _ in range(LANES)]
        self.banks = [[CovarianceWord() for _ in range(SLOTS)] for _ in range(LANES)]
        self.aligned = False
        self.slot = 0
        self.turn = 0
        self.valid_count = 0
        self.cycles = 0
        self.cycle_index = -1
        self.lfsr = LFSR_SEED
        self.guard_until = 0
        self.commit_pending = False
        self.updates = 0
        self.skips = dict.fromkeys(SKIP_CAUSES, 0)
        self.marker_errors = 0
        self.events = [] if trace else None

    # ------------------------------------------------------------------------
    # Registers
    # ------------------------------------------------------------------------

    def write(self, address, data):
        # Takes effect for the observation of the next cycle
        address &= 0xFFC
        adapt_before = self.config.adapt_en
        if address == ADDR_COMMIT:
            self.commit_pending = self.commit_pending or bool(data & 1)
            if self.commit_pending and not (self.aligned and self.running):
                self.config.commit()
                self.commit_pending = False
            return
        self.config.write(address, data)
        if address == ADDR_PROBE or (address == ADDR_CTRL and self.config.adapt_en and not adapt_before):
            self.guard_until = self.cycles + GUARD_CYCLES

    def read(self, address):
        address &= 0xFFC
        config = self.config
        if address == ADDR_CTRL:
            return int(config.fb_en) | int(config.adapt_en) << 1
        if address == ADDR_FORGET:
            return config.forget
        if address == ADDR_KICK_LIMIT:
            return config.limit[0] | config.limit[1] << 16
        if address == ADDR_UPDATES:
            return self.updates & 0xFFFFFFFF
        if address == ADDR_PROBE:
            return config.probe
        if address == ADDR_MOTION_FLOOR:
            return config.motion_floor
        for cause, skip_address in ADDR_SKIP.items():
            if address == skip_address:
                return self.skips[cause] & 0xFFFF
        raise ValueError(f"register 0x{address:03x} is not modelled for reads")

    @property
    def running(self):
        return self.config.fb_en or self.config.adapt_en

    # ------------------------------------------------------------------------
    # Lane
    # ------------------------------------------------------------------------

    def lane_sample(self, lane, slot, valid, sample):
        gains = self.config.gains[lane]
        x = tuple(gained_sample(sample[plane], gains[plane]) for plane in range(2))
        past = self.history[lane][slot]
        self.history[lane][slot] = (x,) + (past[:2] if past else (None, None))
        matrix = self.matrix[lane][slot]
        if not valid:
            return Observation(None, None, matrix, False)
        turns = (x,) + past
        fir = fir_output(self.config.taps, turns[:self.config.fir_taps])
        phi = (x[0] - past[0][0], x[1] - past[0][1])
        return Observation(decouple(matrix, fir), phi, matrix, True)

    # ------------------------------------------------------------------------
    # RLS engine
    # ------------------------------------------------------------------------

    def rls_update_slot(self, lane, slot, observation, dither):
        word = self.banks[lane][slot]
        config = self.config
        if self.cycle_index < self.guard_until:
            status = "guard"
        elif not observation.valid:
            status = "valid"
        elif not word.flag:
            status = "flag"
        elif below_floor(observation.phi, floor_used(config.motion_floor, config.probe)):
            status = "motion"
        else:
            result = rls_update(word, observation.phi, observation.matrix, config.probe,
                                config.forget_shift, dither, floor_used(config.motion_floor, config.probe))
            status = result.status
            if result.written:
                self.banks[lane][slot] = result.word
                self.matrix[lane][slot] = result.matrix
        if status == "written":
            self.updates += 1
        else:
            self.skips[status] += 1
        if self.events is not None:
            self.events.append(("update", self.turn, lane, slot, status, self.cycle_index))

    def cycle(self, marker, samples):
        # One observation per call, in the engine's stage 0. The turn count
        # is 0 in the aligning turn, because obs_slot holds at 0 while the
        # lanes are unaligned. The restart guard is taken as expired before
        # the first marker.
        self.cycle_index = self.cycles
        self.cycles += 1

        # Slot counter and marker check
        if not self.aligned:
            if not marker:
                return [(0, 0)] * LANES
            self.aligned = True
            slot = 0
        else:
            slot = (self.slot + 1) % SLOTS
            if marker and slot != 0:
                raise NotImplementedError("realignment on a misplaced marker is outside the model")
            if slot == 0:
                if self.config.adapt_en:
                    self.turn += 1
                if not marker:
                    self.marker_errors += 1
        self.slot = slot

        # History valid count and tap commit
        if not self.running:
            self.valid_count = 0
            if self.commit_pending:
                self.config.commit()
                self.commit_pending = False
            return [(0, 0)] * LANES
        if slot == 0:
            self.valid_count = min(self.valid_count + 1, 4)
            if self.commit_pending:
                self.config.commit()
                self.commit_pending = False
        valid = self.valid_count >= 4

        # Lanes
        observations = {lane: self.lane_sample(lane, slot, valid, samples[lane])
                        for lane in range(LANES)}

        # Schedule and probe mark
        config = self.config
        adapt = config.adapt_en
        phase = (slot + self.turn) % PHASES
        lane_selected = phase_lane(phase)
        marked = adapt and phase % 2 == 1
        signs = probe_signs(self.lfsr)

        # Merge and switch
        switch = config.fb_en and valid
        probing = marked and switch and config.probe_allowed
        applied = {}
        for lane in range(LANES):
            if not switch:
                applied[lane] = (0, 0)
                continue
            added = signs if probing and lane == lane_selected else None
            applied[lane] = merge_kick(observations[lane].kick, config.limit, config.probe, added)

        # Probe write or update
        if marked:
            self.banks[lane_selected][slot].hold_probe(signs, probing)
            if self.events is not None:
                self.events.append(("probe", self.turn, lane_selected, slot, signs, probing, self.cycle_index))
        elif adapt:
            self.rls_update_slot(lane_selected, slot, observations[lane_selected], self.lfsr)

        # Step only with a valid observation, so the state depends on the
        # stream alone and not on the cycles before the first marker
        if adapt and valid:
            self.lfsr = lfsr_next(self.lfsr)
        return [applied[lane] for lane in range(LANES)]


# ----------------------------------------------------------------------------
# Port words
# ----------------------------------------------------------------------------

def unpack_adc(word):
    samples = []
    for lane in range(LANES):
        samples.append((to_signed(word >> (24 * lane), 12), to_signed(word >> (24 * lane + 12), 12)))
    return bool(word >> 96 & 1), samples


def pack_adc(marker, samples):
    word = int(bool(marker)) << 96
    for lane, (h, v) in enumerate(samples):
        word |= to_unsigned(h, 12) << (24 * lane) | to_unsigned(v, 12) << (24 * lane + 12)
    return word


def pack_dac(kicks):
    word = 0
    for lane, (h, v) in enumerate(kicks):
        word |= to_unsigned(h, 12) << (24 * lane) | to_unsigned(v, 12) << (24 * lane + 12)
    return word


def run_stream(config, words, trace=False, writes=None):
    # Writes are keyed by the line before which they take effect
    processor = Processor(config, trace=trace)
    writes = writes or {}
    dac = []
    for line, word in enumerate(words):
        for address, data in writes.get(line, ()):
            processor.write(address, data)
        marker, samples = unpack_adc(word)
        dac.append(pack_dac(processor.cycle(marker, samples)))
    return processor, dac
