# ----------------------------------------------------------------------------
# test_convergence.py
# Convergence of D over the table of responses and starts
# ----------------------------------------------------------------------------

import pytest

import beam
import convergence
import gen_cases
import tfb_model as tfb

# Measured with seed 1, lane 0, slot 4, 24000 turns
UNSTABLE_START = {
    "coupled | saturated | -0.5/-0.5":
        "start D grows the motion by 1.57 per turn, the ADC saturates (A/rms 0.03) and the error "
        "is 2.678 after 24000 turns",
    "diag(1, -1) | I | -0.5/-0.25":
        "start D grows the motion by 1.27 per turn, the ADC saturates (A/rms 0.03) and the error "
        "is 1.669 after 24000 turns. The first three samples meet the weak word nearly "
        "orthogonal to the gain row and leave D at the start",
    "diag(1, -1) | saturated | -0.5/-0.5":
        "start D grows the motion by 1.38 per turn, the ADC saturates and the error is 2.414 "
        "after 24000 turns",
    "diag(1, -1) | saturated | -0.5/-0.25":
        "start D grows the motion by 1.32 per turn, the ADC saturates (A/rms 0.03, 1661 updates "
        "below the motion floor) and the error is 0.878 after 24000 turns",
    "-I | I | -0.5/-0.5":
        "start D inverts both planes (growth 1.69 per turn), the ADC saturates and the error "
        "is 2.212 after 24000 turns",
    "-I | saturated | -0.5/-0.5":
        "start D grows the motion by 3.43 per turn, the ADC saturates and the error is 1.653 "
        "after 24000 turns",
}
DAMPED_START = {}


def case_params():
    params = []
    for case in convergence.table_cases():
        reason = UNSTABLE_START.get(case.name) or DAMPED_START.get(case.name)
        marks = [pytest.mark.xfail(strict=True, reason=reason)] if reason else []
        params.append(pytest.param(case.name, marks=marks, id=case.name))
    return params


@pytest.fixture(scope="module")
def outcomes():
    return {outcome.case.name: outcome for outcome in convergence.run_cases(convergence.table_cases())}


def test_start_classification(outcomes):
    # Every expected failure from a growing start has a growing start
    for name in UNSTABLE_START:
        assert outcomes[name].growth > 1.0, name
    for name in DAMPED_START:
        assert outcomes[name].growth < 1.0, name


def test_no_kick_over_limit(outcomes):
    assert all(outcome.over_limit == 0 for outcome in outcomes.values())


@pytest.mark.parametrize("name", case_params())
def test_converges(outcomes, name):
    outcome = outcomes[name]
    assert outcome.turns_to_target is not None, f"never within 5%, final error {outcome.final_error:.3f}"
    assert outcome.final_error < convergence.TARGET
    assert outcome.turns_to_target < convergence.SETTLED_FROM
    assert outcome.ratio > 1.5, f"probe to rms motion {outcome.ratio:.2f}"


# ----------------------------------------------------------------------------
# Per-slot loop against the processor
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("lane, slot", [(0, 4), (1, 0), (2, 137), (3, 495)])
def test_slot_loop_matches_processor(lane, slot):
    # The committed closed_loop case holds the processor's kicks, and
    # test_committed_cases_current keeps it current
    lines = (gen_cases.CASES_DIR / "closed_loop" / "expect.hex").read_text().split()
    bunch = gen_cases.closed_loop_bunches()[tfb.LANES * slot + lane]
    loop = beam.SlotLoop(bunch, beam.q14_taps((-0.5, -0.5), gen_cases.FIR_TAPS), lane=lane, slot=slot,
                         probe=gen_cases.CLOSED_LOOP_PROBE, forget=gen_cases.CLOSED_LOOP_FORGET,
                         limit=gen_cases.CLOSED_LOOP_LIMIT)
    for turn in range(gen_cases.CLOSED_LOOP_TURNS):
        kick = loop.step()
        line = gen_cases.LEAD_LINES + turn * tfb.SLOTS + slot
        expected = tfb.unpack_adc(int(lines[line], 16))[1][lane]
        assert kick == expected, (turn, kick, expected)
    assert sum(update.status == "written" for update in loop.record.updates) >= 3
