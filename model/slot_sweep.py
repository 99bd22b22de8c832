#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slot_sweep.py
# Every slot of a simple plant through the engine
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from dataclasses import dataclass
from multiprocessing import Pool

import beam
import convergence
import tfb_model as tfb

PROCESSES = 8
PROBE = 32
FORGET = 10
DRAW_STEP = 10000
COUNT_TURN = 2400

PURE_COUPLING = ((0.0, 1.0), (-1.0, 0.0))
INVERTED_PLANE = ((1.0, 0.0), (0.0, -1.0))
UNEQUAL_COUPLING = ((0.0, 1.5), (-0.6, 0.0))
INVERTED_COUPLING = ((-0.25, 0.5), (-0.5, -0.25))


@dataclass
class Case:
    responses: tuple
    taps: tuple
    decay: float
    noise: float
    turns: int
    probe: int = PROBE


# Closed loop with D = I, which damps both loops, as D = B^-1 does. Open loop
# with a slow drift back, so the probe moves the bunch and it stays in range.
CASES = {
    "pure coupling": Case((PURE_COUPLING,) * 4, (-0.5,), 0.6, 2.0, 4000),
    "diag(1, -1)": Case((INVERTED_PLANE,) * 4, (-0.3,), 0.6, 2.0, 4000),
    "open loop": Case((INVERTED_PLANE,) * 2 + (PURE_COUPLING,) * 2, (0.0,), 0.995, 1.5, 2400),
    "unequal coupling": Case((UNEQUAL_COUPLING,) * 4, (-0.5,), 0.6, 2.0, 4000),
    "inverted coupling": Case((INVERTED_COUPLING,) * 4, (0.0,), 0.995, 1.5, 2400, probe=64),
    "inverted coupling, A = 32": Case((INVERTED_COUPLING,) * 4, (0.0,), 0.995, 1.5, 2400),
}


# ----------------------------------------------------------------------------
# Plant
# ----------------------------------------------------------------------------

class DampedBunch:
    # x(n+1) = decay x(n) + B u(n) + v, so the response of phi is B

    def __init__(self, response, seed, decay, noise):
        self.response = response
        self.decay = decay
        self.noise = noise
        self.random = random.Random(seed)
        self.position = [0.0, 0.0]
        self.left_range = False

    def sample(self):
        return tuple(beam.adc(value) for value in self.position)

    def step(self, kick):
        self.position = [self.decay * self.position[row] + self.response[row][0] * kick[0]
                         + self.response[row][1] * kick[1] + self.random.gauss(0.0, self.noise)
                         for row in range(2)]
        self.left_range |= any(abs(value) > 2047 for value in self.position)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

@dataclass
class Outcome:
    left_range: bool
    settled: object
    final: float
    outside_at_count: bool
    written: int


def run_slot(arguments):
    index, case, offset = arguments
    response = case.responses[index % tfb.LANES]
    bunch = DampedBunch(response, index + 1 + offset, case.decay, case.noise)
    loop = beam.SlotLoop(bunch, beam.q14_taps(case.taps), lane=index % tfb.LANES, slot=index // tfb.LANES,
                         probe=case.probe, forget=FORGET)
    outside = True
    for turn in range(1, case.turns + 1):
        loop.step()
        if turn == COUNT_TURN:
            outside = beam.identification_error(loop.matrix, response) >= convergence.TARGET
    errors = [(update.turn, beam.identification_error(update.matrix, response)) for update in loop.record.updates]
    written = sum(update.status == "written" for update in loop.record.updates)
    return Outcome(bunch.left_range, convergence.settle_turn(errors), errors[-1][1], outside, written)


def run_case(name, offset=0, processes=PROCESSES):
    arguments = [(index, CASES[name], offset) for index in range(tfb.SLOTS * tfb.LANES)]
    with Pool(processes) as pool:
        return pool.map(run_slot, arguments, chunksize=16)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--draws", type=int, default=1, help="noise draws, seed offsets 0, 10000, ...")
    args = parser.parse_args()
    print("draw  beyond range  last slot within 5%  outside 5% at turn 2400")
    for draw in range(args.draws):
        outcomes = run_case(args.case, draw * DRAW_STEP)
        settled = [outcome.settled for outcome in outcomes]
        last = "--" if None in settled else str(max(settled))
        print(f"{draw:>4}  {sum(outcome.left_range for outcome in outcomes):>12}  {last:>19}  "
              f"{sum(outcome.outside_at_count for outcome in outcomes):>23}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
