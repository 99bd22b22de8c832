#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py
# Testbench vectors from the reference model
# ----------------------------------------------------------------------------

import argparse
import filecmp
import math
import sys
import tempfile
from pathlib import Path

import beam
import tfb_model as tfb

FIR_TAPS = 3

LEAD_LINES = 600
TURNS = 14
CLOSED_LOOP_TURNS = 40
ROOT = Path(__file__).resolve().parent.parent
CASES_DIR = ROOT / "tests" / "cases"


# ----------------------------------------------------------------------------
# Pseudo-random source
# ----------------------------------------------------------------------------

class Random:

    def __init__(self, seed):
        self.state = seed & (2**64 - 1)

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & (2**64 - 1)
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & (2**64 - 1)
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & (2**64 - 1)
        return value ^ (value >> 31)

    def uniform(self, low, high):
        return low + (high - low) * (self.next() >> 11) / 2**53

    def integer(self, low, high):
        return low + self.next() % (high - low + 1)


# ----------------------------------------------------------------------------
# FIR design
# ----------------------------------------------------------------------------

def solve(matrix, vector):
    size = len(vector)
    rows = [list(matrix[i]) + [vector[i]] for i in range(size)]
    for col in range(size):
        pivot = max(range(col, size), key=lambda i: abs(rows[i][col]))
        rows[col], rows[pivot] = rows[pivot], rows[col]
        for i in range(size):
            if i != col:
                factor = rows[i][col] / rows[col][col]
                rows[i] = [a - factor * b for a, b in zip(rows[i], rows[col])]
    return [rows[i][size] / rows[i][i] for i in range(size)]


def design_taps(count, tune, gain, phase_deg):
    # Minimum-norm taps with the given response at the tune. From three taps
    # on the response at DC is also forced to zero, so a closed orbit gives no kick.
    omega = 2 * math.pi * tune
    constraints = [[math.cos(omega * j) for j in range(count)],
                   [-math.sin(omega * j) for j in range(count)]]
    targets = [gain * math.cos(math.radians(phase_deg)), gain * math.sin(math.radians(phase_deg))]
    if count >= 3:
        constraints.append([1.0] * count)
        targets.append(0.0)
    gram = [[sum(a * b for a, b in zip(row, other)) for other in constraints] for row in constraints]
    weights = solve(gram, targets)
    return [sum(weights[i] * constraints[i][j] for i in range(len(weights))) for j in range(count)]


def q14(value):
    return tfb.sat(math.floor(value * 16384 + 0.5), 16)


# ----------------------------------------------------------------------------
# Register writes
# ----------------------------------------------------------------------------

def config_writes(gains, taps, limit, forget, probe, fb_en, adapt_en):
    writes = []
    for lane, (gain_h, gain_v) in enumerate(gains):
        writes.append((0x100 + 4 * lane, tfb.to_unsigned(gain_h, 16) | tfb.to_unsigned(gain_v, 16) << 16))
    for j in range(FIR_TAPS):
        for row in range(2):
            for col in range(2):
                writes.append((0x200 + 4 * (4 * j + 2 * row + col), tfb.to_unsigned(taps[j][row][col], 16)))
    writes.append((0x014, 1))
    writes.append((0x010, limit[0] | limit[1] << 16))
    writes.append((0x00C, forget))
    writes.append((0x01C, probe))
    writes.append((0x004, int(fb_en) | int(adapt_en) << 1))
    return writes


# ----------------------------------------------------------------------------
# Beam motion
# ----------------------------------------------------------------------------

def betatron_stream(seed, tiers, tunes, coupling, noise):
    random = Random(seed)
    bunches = []
    for _ in range(tfb.LANES * tfb.SLOTS):
        draw = random.uniform(0, 1)
        for share, scale in tiers:
            draw -= share
            if draw < 0:
                break
        bunches.append({
            "amplitude": (random.uniform(*scale), random.uniform(*scale)),
            "phase": (random.uniform(0, 2 * math.pi), random.uniform(0, 2 * math.pi)),
            "tune": (tunes[0] + random.uniform(-0.01, 0.01), tunes[1] + random.uniform(-0.01, 0.01)),
        })

    words = [0] * LEAD_LINES
    for turn in range(TURNS):
        for slot in range(tfb.SLOTS):
            samples = []
            for lane in range(tfb.LANES):
                bunch = bunches[4 * slot + lane]
                modes = [bunch["amplitude"][plane]
                         * math.cos(2 * math.pi * bunch["tune"][plane] * turn + bunch["phase"][plane])
                         for plane in range(2)]
                pair = []
                for plane in range(2):
                    value = modes[plane] + coupling[plane] * modes[1 - plane]
                    value += random.integer(-noise, noise)
                    pair.append(max(-2048, min(2047, math.floor(value + 0.5))))
                samples.append(tuple(pair))
            words.append(tfb.pack_adc(slot == 0, samples))
    return words


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def open_loop(writes, words):
    config = tfb.Config.from_writes(writes, FIR_TAPS)
    processor, dac = tfb.run_stream(config, words)
    return writes, words, processor, dac


def workload():
    tunes = (0.23, 0.27)
    taps_h = design_taps(FIR_TAPS, tunes[0], 0.9, -90)
    taps_v = design_taps(FIR_TAPS, tunes[1], 0.8, -90)
    taps = [[[q14(taps_h[j]), q14(-0.1 * taps_v[j])],
             [q14(0.08 * taps_h[j]), q14(taps_v[j])]] for j in range(FIR_TAPS)]
    gains = [(16384 + 410, 16384 - 260), (16384 - 150, 16384 + 620),
             (16384 + 90, 16384 - 480), (16384 - 330, 16384 + 170)]
    writes = config_writes(gains, taps, (1600, 1400), 10, 32, True, True)
    tiers = [(0.01, (1900, 2300)), (0.99, (40, 900))]
    words = betatron_stream(1, tiers, tunes, coupling=(0.15, -0.12), noise=3)
    return open_loop(writes, words)


def saturation():
    extreme = [[[32767, -32768], [-32768, 32767]],
               [[-32768, 30000], [29000, -32768]],
               [[32767, 32767], [-32768, -32768]],
               [[-20000, -32768], [32767, 16384]]]
    gains = [(32767, -32768), (-32768, 32767), (24576, -24576), (-6000, 30000)]
    writes = config_writes(gains, extreme[:FIR_TAPS], (1500, 37), 1, 32, True, True)
    tiers = [(0.15, (15, 80)), (0.2, (3000, 6000)), (0.65, (1200, 3500))]
    words = betatron_stream(2, tiers, tunes=(0.21, 0.29), coupling=(0.4, 0.35), noise=40)
    return open_loop(writes, words)


def adapt_no_feedback():
    tunes = (0.24, 0.26)
    taps_h = design_taps(FIR_TAPS, tunes[0], 1.0, -90)
    taps_v = design_taps(FIR_TAPS, tunes[1], 1.0, -90)
    taps = [[[q14(taps_h[j]), 0], [0, q14(taps_v[j])]] for j in range(FIR_TAPS)]
    gains = [(16384, 16384)] * tfb.LANES
    writes = config_writes(gains, taps, (2047, 2047), 15, 32, False, True)
    tiers = [(0.01, (1900, 2300)), (0.99, (40, 1200))]
    words = betatron_stream(3, tiers, tunes, coupling=(0.2, 0.1), noise=3)
    return open_loop(writes, words)


CLOSED_LOOP_LIMIT = (700, 500)
CLOSED_LOOP_FORGET = 8
CLOSED_LOOP_PROBE = 32


def closed_loop_bunches():
    random = Random(4)
    bunches = []
    for index in range(tfb.LANES * tfb.SLOTS):
        response = ((random.uniform(0.8, 1.2), random.uniform(-0.3, 0.3)),
                    (random.uniform(-0.3, 0.3), random.uniform(0.8, 1.2)))
        scale = 1500 if random.uniform(0, 1) < 0.02 else 200
        start = (random.uniform(-scale, scale), random.uniform(-scale, scale))
        tunes = (beam.TUNES[0] + random.uniform(-0.005, 0.005), beam.TUNES[1] + random.uniform(-0.005, 0.005))
        bunches.append(beam.Bunch(response, seed=10000 + index, tunes=tunes, start=start))
    return bunches


def closed_loop():
    # Every bunch follows the beam recursion, driven by the model's own
    # applied kick of the previous turn
    taps = beam.q14_taps((-0.5, -0.5), FIR_TAPS)
    gains = [(16384, 16384)] * tfb.LANES
    writes = config_writes(gains, taps, CLOSED_LOOP_LIMIT, CLOSED_LOOP_FORGET, CLOSED_LOOP_PROBE, True, True)
    bunches = closed_loop_bunches()

    config = tfb.Config.from_writes(writes, FIR_TAPS)
    processor = tfb.Processor(config)
    words = []
    dac = []
    for line in range(LEAD_LINES + CLOSED_LOOP_TURNS * tfb.SLOTS):
        if line < LEAD_LINES:
            marker, samples = False, [(0, 0)] * tfb.LANES
        else:
            slot = (line - LEAD_LINES) % tfb.SLOTS
            marker = slot == 0
            samples = [bunches[tfb.LANES * slot + lane].sample() for lane in range(tfb.LANES)]
        words.append(tfb.pack_adc(marker, samples))
        kicks = processor.cycle(marker, samples)
        dac.append(tfb.pack_dac(kicks))
        if line >= LEAD_LINES:
            for lane in range(tfb.LANES):
                bunches[tfb.LANES * slot + lane].step(kicks[lane])
    return writes, words, processor, dac


CASES = {
    "workload": (workload, "Betatron motion of every bunch in both planes with coupling, "
                 "feedback and adaptation on, PROBE.A = 32, FORGET.K = 10 and rare saturation."),
    "saturation": (saturation, "Full-scale motion, extreme gains and taps, a vertical kick limit "
                   "of 37 with PROBE.A = 32 and FORGET.K = 1 (used as 2)."),
    "adapt_no_feedback": (adapt_no_feedback, "Adaptation on and feedback off throughout, "
                          "PROBE.A = 32 and FORGET.K = 15. Every kick is 0 and no slot matrix changes."),
    "closed_loop": (closed_loop, "Every bunch driven by the closed-loop beam model from the "
                    "applied kicks, feedback and adaptation on, PROBE.A = 32 and FORGET.K = 8."),
}


# ----------------------------------------------------------------------------
# Output files
# ----------------------------------------------------------------------------

def write_case(folder, name):
    build, _ = CASES[name]
    writes, words, processor, dac = build()

    if name == "adapt_no_feedback":
        assert processor.updates == 0 and not any(dac)
        assert all(matrix == tfb.IDENTITY for lane in processor.matrix for matrix in lane)

    folder.mkdir(parents=True, exist_ok=True)
    (folder / "config.hex").write_text("".join(f"{address:03X} {data:08X}\n" for address, data in writes))
    (folder / "stim.hex").write_text("".join(f"{word:025X}\n" for word in words))
    (folder / "expect.hex").write_text("".join(f"{word:024X}\n" for word in dac))
    return len(words), processor.updates, dict(processor.skips)


def write_readme(folder, summary):
    rule = "===================  =====  =======  =====  =====  =====  ====================================="
    lines = [
        "===============",
        "Testbench cases",
        "===============",
        "",
        "Every file in these folders is generated by ``model/gen_cases.py`` from the",
        f"reference model with FIR_TAPS = {FIR_TAPS}, so they must not be edited by hand.",
        "Run ``model/gen_cases.py --check`` to compare them with a fresh generation.",
        "The folder ``route_check`` is not generated. It holds the hand-written",
        "router report and layout on which ``make route-check-bad`` must fail.",
        "",
        "Each case folder contains the files below.",
        "",
        "============  ================================================================",
        "File          Content",
        "============  ================================================================",
        "config.hex    APB writes before the stream, ``AAA DDDDDDDD`` (address, data)",
        "stim.hex      One line per cycle, bit 96 ``adc_turn``, bits 95:0 ``adc_data``",
        "expect.hex    ``dac_data`` 12 cycles after the same line of ``stim.hex``",
        "============  ================================================================",
        "",
        f"Every stream opens with {LEAD_LINES} cycles of zero samples without a marker. The",
        f"``closed_loop`` case then has {CLOSED_LOOP_TURNS} turns and the others {TURNS}. In ``closed_loop``",
        "each bunch follows the beam model of the specification, section 6.9, and the",
        "samples of a turn are computed from the model's applied kicks of the turn before,",
        "so ``stim.hex`` holds the loop only while the kicks match ``expect.hex``.",
        "",
        "The cases are listed below. Updates, Flag, Alpha and Bound are the values of",
        "``UPDATES``, ``SKIP_FLAG``, ``SKIP_ALPHA`` and ``SKIP_BOUND`` over the updates",
        "that start up to the last line's stage 0, counted from a reset. A testbench",
        "that freezes adaptation over the bus after the last line sees a few more.",
        "``SKIP_GUARD`` and ``SKIP_VALID`` are not listed,",
        "because they also count the updates started on the unaligned observations before",
        "the first marker, whose number depends on the testbench's own timing.",
        "",
        rule,
        "Case                 Lines  Updates  Flag   Alpha  Bound  Coverage",
        rule,
    ]
    for name, (lines_count, updates, skips) in summary.items():
        text = CASES[name][1]
        lines.append(f"{name:<19}  {lines_count:>5}  {updates:>7}  {skips['flag']:>5}  {skips['alpha']:>5}  "
                     f"{skips['bound']:>5}  {text}")
    lines.append(rule)
    (folder / "README.rst").write_text("\n".join(lines) + "\n")


def generate(folder):
    summary = {name: write_case(folder / name, name) for name in CASES}
    write_readme(folder, summary)
    return summary


def compare(committed_dir, fresh):
    names = sorted(str(path.relative_to(fresh)) for path in fresh.rglob("*") if path.is_file())
    failures = []
    for name in names:
        committed = committed_dir / name
        if not committed.is_file():
            failures.append(f"missing {name}")
        elif not filecmp.cmp(fresh / name, committed, shallow=False):
            failures.append(f"differs {name}")
    if committed_dir.is_dir():
        for path in sorted(committed_dir.rglob("*")):
            name = str(path.relative_to(committed_dir))
            owned = path.relative_to(committed_dir).parts[0] in CASES or name == "README.rst"
            if path.is_file() and owned and name not in names:
                failures.append(f"not generated {name}")
    for failure in failures:
        print(failure)
    print("check " + ("FAILED" if failures else "passed") + f", {len(names)} files")
    return 1 if failures else 0


def check(committed_dir=CASES_DIR, fresh=None):
    if fresh is not None:
        return compare(committed_dir, fresh)
    with tempfile.TemporaryDirectory() as scratch:
        generate(Path(scratch))
        return compare(committed_dir, Path(scratch))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare with the committed cases")
    args = parser.parse_args()
    if args.check:
        return check()
    for name, (lines_count, updates, skips) in generate(CASES_DIR).items():
        counts = ", ".join(f"{cause} {count}" for cause, count in skips.items())
        print(f"{name:<19} {lines_count} lines, {updates} updates, skipped {counts}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
