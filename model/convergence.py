#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# convergence.py
# Convergence of D in the closed-loop beam model
# ----------------------------------------------------------------------------

import argparse
import math
import sys
from dataclasses import dataclass
from multiprocessing import Pool

import beam
import tfb_model as tfb

PROCESSES = 4
TURNS = 24000
SETTLED_FROM = 16000
TARGET = 0.05
LANE = 0
SLOT = 4

RESPONSES = {
    "coupled": ((1.0, 0.3), (0.2, 0.9)),
    "coupled, det < 0": ((1.0, 0.4), (0.3, -0.8)),
    "diag(1, -1)": ((1.0, 0.0), (0.0, -1.0)),
    "-I": ((-1.0, 0.0), (0.0, -1.0)),
}
STARTS = {
    "0": ((0, 0), (0, 0)),
    "I": tfb.IDENTITY,
    "saturated": ((2047, 2047), (2047, 2047)),
}
TAPS = {
    "-0.5/-0.5": (-0.5, -0.5),
    "-0.3/-0.3": (-0.3, -0.3),
    "-0.5/-0.25": (-0.5, -0.25),
}


# ----------------------------------------------------------------------------
# Start stability
# ----------------------------------------------------------------------------

def growth_per_turn(response, matrix, taps, turns=3000):
    # Noise-free linear loop from the start matrix, by power iteration
    bunch = beam.Bunch(response, seed=0, noise=0.0, start=(1.0, 0.7))
    gain = [[value / 1024 for value in row] for row in matrix]
    history = [[1.0, 0.7], [1.0, 0.7], [1.0, 0.7]]
    total = 0.0
    for turn in range(turns):
        fir = [sum(taps[j] * history[j][plane] for j in range(len(taps))) for plane in range(2)]
        kick = [gain[row][0] * fir[0] + gain[row][1] * fir[1] for row in range(2)]
        bunch.step(kick)
        history = [list(bunch.position)] + history[:2]
        size = math.sqrt(sum(value * value for value in bunch.position + bunch.previous + bunch.drive_previous))
        if turn >= turns // 2:
            total += math.log(size)
        bunch.position = [value / size for value in bunch.position]
        bunch.previous = [value / size for value in bunch.previous]
        bunch.drive_previous = [value / size for value in bunch.drive_previous]
        history = [[value / size for value in turn_values] for turn_values in history]
    return math.exp(total / (turns - turns // 2))


# ----------------------------------------------------------------------------
# One case
# ----------------------------------------------------------------------------

@dataclass
class Case:
    response: str
    start: str
    taps: str
    probe: int = 32
    forget: int = 10
    seed: int = 1
    limit: int = 2047
    turns: int = TURNS
    slot: int = SLOT
    motion_floor: int = 16

    @property
    def name(self):
        return f"{self.response} | {self.start} | {self.taps}"


@dataclass
class Outcome:
    case: Case
    turns_to_target: object
    final_error: float
    motion_rms: float
    ratio: float
    growth: float
    limited_share: float
    over_limit: int
    skips: dict
    updates: int
    largest_sample: int

    @property
    def converged(self):
        return self.turns_to_target is not None and self.final_error < TARGET


def settle_turn(errors):
    # First update turn after which every error stays below the target
    settled = None
    for turn, error in errors:
        if error < TARGET:
            if settled is None:
                settled = turn
        else:
            settled = None
    return settled


def run_case(case):
    response = RESPONSES[case.response]
    taps = beam.q14_taps(TAPS[case.taps])
    loop = beam.SlotLoop(beam.Bunch(response, case.seed), taps, lane=LANE, slot=case.slot,
                         matrix=STARTS[case.start], probe=case.probe, forget=case.forget,
                         limit=(case.limit, case.limit), motion_floor=case.motion_floor)
    largest = 0
    for _ in range(case.turns):
        loop.step(SETTLED_FROM)
        if loop.turn > SETTLED_FROM:
            largest = max(largest, *(abs(value) for value in loop.bunch.sample()))
    record = loop.record
    errors = [(update.turn, beam.identification_error(update.matrix, response)) for update in record.updates]
    motion = math.sqrt((record.phi_square[0] + record.phi_square[1]) / (2 * max(record.phi_count, 1)))
    growth = growth_per_turn(response, STARTS[case.start], TAPS[case.taps])
    return Outcome(case, settle_turn(errors), errors[-1][1], motion, case.probe / motion if motion else math.inf,
                   growth, record.limited / max(record.kicks, 1), record.over_limit, dict(record.skips),
                   sum(update.status == "written" for update in record.updates), largest)


def table_cases(seed=1):
    return [Case(response, start, taps, seed=seed) for response in RESPONSES for start in STARTS for taps in TAPS]


def run_cases(cases, processes=PROCESSES):
    with Pool(processes) as pool:
        return pool.map(run_case, cases)


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def format_table(outcomes, repeats=None):
    rule = "=================  =========  ==========  ======  ==  ===========  ======  ======  ========="
    heading = "Response B         Start D    Taps        A/rms   K   Turns to 5%  Final   Start   Skips a/b"
    if repeats:
        rule += "  ======="
        heading += "  Seeds"
    lines = [rule, heading, rule]
    for index, outcome in enumerate(outcomes):
        case = outcome.case
        turns = "--" if outcome.turns_to_target is None else str(outcome.turns_to_target)
        start = "grows" if outcome.growth > 1.0 else "damped"
        skips = f"{outcome.skips['alpha']}/{outcome.skips['bound']}"
        line = (f"{case.response:<17}  {case.start:<9}  {case.taps:<10}  {outcome.ratio:>6.2f}  "
                f"{case.forget:>2}  {turns:>11}  {outcome.final_error:>6.3f}  {start:<6}  {skips:<9}")
        if repeats:
            line += f"  {repeats[index]}"
        lines.append(line.rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seeds", type=int, nargs="+", default=[1],
                        help="noise seeds, the table shows the first and counts convergence over all")
    args = parser.parse_args()
    results = [run_cases(table_cases(seed)) for seed in args.seeds]
    repeats = None
    if len(args.seeds) > 1:
        repeats = [f"{sum(run[index].converged for run in results)} of {len(results)}"
                   for index in range(len(results[0]))]
    print(format_table(results[0], repeats))
    return 0


if __name__ == "__main__":
    sys.exit(main())
