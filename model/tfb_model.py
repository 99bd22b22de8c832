# ----------------------------------------------------------------------------
# tfb_model.py
# Bit-exact sample-level reference model of the processor
# ----------------------------------------------------------------------------

from dataclasses import dataclass, field

LANES = 4
SLOTS = 496
PHASES = 8
IDENTITY = ((1024, 0), (0, 1024))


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


# ----------------------------------------------------------------------------
# Configuration registers
# ----------------------------------------------------------------------------

@dataclass
class Config:
    fir_taps: int = 4
    fb_en: bool = False
    adapt_en: bool = False
    forget: int = 7
    limit: list = field(default_factory=lambda: [2047, 2047])
    gains: list = field(default_factory=lambda: [[16384, 16384] for _ in range(LANES)])
    shadow_taps: list = field(default_factory=lambda: [0] * 16)
    active_taps: list = field(default_factory=lambda: [0] * 16)

    def write(self, address, data):
        address &= 0xFFC
        if address == 0x004:
            self.fb_en = bool(data & 1)
            self.adapt_en = bool(data & 2)
        elif address == 0x00C:
            self.forget = data & 0xF
        elif address == 0x010:
            self.limit = [data & 0x7FF, (data >> 16) & 0x7FF]
        elif address == 0x014:
            if data & 1:
                self.active_taps = list(self.shadow_taps)
        elif 0x100 <= address < 0x100 + 4 * LANES:
            lane = (address - 0x100) // 4
            self.gains[lane] = [to_signed(data, 16), to_signed(data >> 16, 16)]
        elif 0x200 <= address < 0x200 + 16 * self.fir_taps:
            self.shadow_taps[(address - 0x200) // 4] = to_signed(data, 16)
        else:
            raise ValueError(f"no writable register at 0x{address:03x}")

    @classmethod
    def from_writes(cls, writes, fir_taps=4):
        config = cls(fir_taps=fir_taps)
        for address, data in writes:
            config.write(address, data)
        return config

    @property
    def forget_shift(self):
        return min(max(self.forget, 2), 10)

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


# ----------------------------------------------------------------------------
# RLS arithmetic
# ----------------------------------------------------------------------------

@dataclass
class CovarianceWord:
    m11: int = 1024
    m12: int = 0
    m22: int = 1024
    exponent: int = 12
    kick: tuple = (0, 0)
    flag: bool = False

    def pack(self):
        return (to_unsigned(self.m11, 11)
                | to_unsigned(self.m12, 12) << 11
                | to_unsigned(self.m22, 11) << 23
                | to_unsigned(self.exponent, 5) << 34
                | to_unsigned(self.kick[0], 12) << 39
                | to_unsigned(self.kick[1], 12) << 51
                | int(self.flag) << 63)

    @classmethod
    def unpack(cls, word):
        return cls(m11=word & 0x7FF,
                   m12=to_signed(word >> 11, 12),
                   m22=(word >> 23) & 0x7FF,
                   exponent=(word >> 34) & 0x1F,
                   kick=(to_signed(word >> 39, 12), to_signed(word >> 51, 12)),
                   flag=bool(word >> 63 & 1))


def forget_term(value, shift):
    return value + (value >> shift) + (value >> (2 * shift))


def normalise(w11, w12, w22, exponent):
    # At E = 0 only the diagonal saturates and M12 is left to the positive
    # definiteness rule. A left shift stops at E = 31 even below 1024.
    largest = max(w11, w22)
    if largest >= 2048:
        if exponent == 0:
            return min(w11, 2047), w12, min(w22, 2047), 0
        w11, w12, w22, exponent = w11 >> 1, w12 >> 1, w22 >> 1, exponent - 1
        assert max(w11, w22) < 2048, "one right shift must bring the mantissas into range"
        return w11, w12, w22, exponent
    shift = 0
    while (largest << shift) < 1024 and exponent + shift < 31:
        shift += 1
    return w11 << shift, w12 << shift, w22 << shift, exponent + shift


def positive_definite(m11, m12, m22):
    m11 = max(m11, 1)
    m22 = max(m22, 1)
    if m12 * m12 >= m11 * m22:
        magnitude = min(m11, m22) - 1
        m12 = magnitude if m12 > 0 else -magnitude
    return m11, sat(m12, 12), m22


@dataclass
class UpdateResult:
    word: CovarianceWord
    matrix: tuple
    h: tuple
    q: int
    den: int
    msb: int
    rm: int
    gain: tuple
    error: tuple
    t: tuple
    w: tuple


def rls_update(word, phi, matrix, shift):
    phi_h, phi_v = phi

    # Covariance times motion
    h1 = word.m11 * phi_h + word.m12 * phi_v
    h2 = word.m12 * phi_h + word.m22 * phi_v
    q = max(phi_h * h1 + phi_v * h2, 0)

    # Reciprocal of the denominator
    scale = word.exponent + 10
    den = (1 << scale) - (1 << (scale - shift)) + q
    msb = den.bit_length() - 1
    if msb >= 15:
        dm = den >> (msb - 15)
    else:
        dm = den << (15 - msb)
    rm = min((1 << 31) // dm, (1 << 16) - 1)

    # Gain and error
    gain = tuple(sat(round_shift(h * rm, msb - 8), 26) for h in (h1, h2))
    error = tuple(sat(word.kick[row] - round_shift(matrix[row][0] * phi_h + matrix[row][1] * phi_v, 10), 16)
                  for row in range(2))

    # Slot matrix
    new_matrix = tuple(tuple(sat(matrix[row][col] + sat(round_shift(error[row] * gain[col], 14), 14), 12)
                             for col in range(2))
                       for row in range(2))

    # Covariance
    t11 = max(word.m11 - round_shift(h1 * gain[0], 24), 0)
    t12 = word.m12 - round_shift(h1 * gain[1], 24)
    t22 = max(word.m22 - round_shift(h2 * gain[1], 24), 0)
    w11, w12, w22 = (forget_term(t, shift) for t in (t11, t12, t22))
    m11, m12, m22, exponent = normalise(w11, w12, w22, word.exponent)
    m11, m12, m22 = positive_definite(m11, m12, m22)

    new_word = CovarianceWord(m11, m12, m22, exponent, word.kick, word.flag)
    return UpdateResult(new_word, new_matrix, (h1, h2), q, den, msb, rm, gain, error,
                        (t11, t12, t22), (w11, w12, w22))


# ----------------------------------------------------------------------------
# Processor
# ----------------------------------------------------------------------------

@dataclass
class Observation:
    kick: tuple
    phi: tuple
    matrix: tuple
    valid: bool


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
        self.updates = 0
        self.marker_errors = 0
        self.events = [] if trace else None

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

    def merge(self, kick, switch):
        if not switch:
            return (0, 0)
        return limit_kick(kick, self.config.limit)

    def rls_step(self, slot, turn, observations, applied, switch):
        # Captures belong to the RLS region, so none are made with ADAPT_EN clear
        if not self.config.adapt_en:
            return
        phase = (slot + turn) % PHASES
        lane = phase // 2 if phase % 2 == 0 else (phase + 1) // 2 % LANES
        if lane not in observations:
            return
        word = self.banks[lane][slot]

        # Kick capture
        if phase % 2:
            word.kick = applied[lane]
            word.flag = switch
            if self.events is not None:
                self.events.append(("capture", turn, lane, slot, word.kick, word.flag))
            return

        # Update
        observation = observations[lane]
        skipped = not word.flag or not observation.valid
        if self.events is not None:
            self.events.append(("update", turn, lane, slot, word.kick, skipped))
        if skipped:
            return
        result = rls_update(word, observation.phi, observation.matrix, self.config.forget_shift)
        self.banks[lane][slot] = result.word
        self.matrix[lane][slot] = result.matrix
        self.updates += 1

    def cycle(self, marker, samples):
        # The turn count is 0 in the aligning turn, because obs_slot holds at
        # 0 while the lanes are unaligned. The restart guard is taken as
        # expired before the first marker.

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
                self.turn += 1
                if not marker:
                    self.marker_errors += 1
        self.slot = slot

        # History valid count
        running = self.config.fb_en or self.config.adapt_en
        if not running:
            self.valid_count = 0
            return [(0, 0)] * LANES
        if slot == 0:
            self.valid_count = min(self.valid_count + 1, 4)
        valid = self.valid_count >= 4

        # Lanes, merge and switch
        observations = {lane: self.lane_sample(lane, slot, valid, samples[lane])
                        for lane in range(LANES)}
        switch = self.config.fb_en and valid
        applied = {lane: self.merge(observations[lane].kick, switch) for lane in range(LANES)}

        self.rls_step(slot, self.turn, observations, applied, switch)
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


def run_stream(config, words, trace=False):
    processor = Processor(config, trace=trace)
    dac = []
    for word in words:
        marker, samples = unpack_adc(word)
        dac.append(pack_dac(processor.cycle(marker, samples)))
    return processor, dac
