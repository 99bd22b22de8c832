# ----------------------------------------------------------------------------
# test_review.py
# Design review cases on the closed-loop beam
# ----------------------------------------------------------------------------

import pytest

import convergence
import review_cases as review
import tfb_model as tfb


def converged(figures):
    return figures["settle"] is not None and figures["final"] < convergence.TARGET


# ----------------------------------------------------------------------------
# R1: D against the inverse kick response
# ----------------------------------------------------------------------------

@pytest.mark.xfail(strict=True, reason="the reset D = I inverts both planes of the response -1 "
                   "(growth 1.69 per turn), the ADC saturates (rms motion 965 LSB) and the error "
                   "is 2.212 after 24000 turns")
def test_case1_taps_half():
    figures = review.case_r1(1)
    assert converged(figures), figures


@pytest.mark.xfail(strict=True, reason="taps of -2.0 leave the loop unstable even at D = B^-1 "
                   "(growth 1.45 per turn, 3.54 at the reset D), the ADC saturates (rms motion "
                   "1463 LSB) and the error is 0.795 after 24000 turns")
def test_case1_taps_two():
    figures = review.case_r1(4)
    assert converged(figures), figures


# ----------------------------------------------------------------------------
# V2: kicks pinned at the limit
# ----------------------------------------------------------------------------

def test_v2_pinned_kicks():
    figures = review.case_v2()
    assert 0.005 <= figures["limited_share"] <= 0.01, figures
    assert figures["over_limit"] == 0
    assert figures["largest_kick"] <= review.V2_LIMIT
    assert converged(figures), figures


# ----------------------------------------------------------------------------
# V3: beam loss, dead plane and empty slot
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def v3_figures():
    return {kind: review.case_v3(kind) for kind in review.V3_WINDOWS}


V3_BOUND_FAILURES = {}
V3_RETURN_FAILURES = {}
V3_EMPTY = ("loss", "empty slot", "empty slot, ADC noise")


@pytest.mark.parametrize("kind", [
    pytest.param(kind, marks=[pytest.mark.xfail(strict=True, reason=V3_BOUND_FAILURES[kind])]
                 if kind in V3_BOUND_FAILURES else [])
    for kind in review.V3_WINDOWS])
def test_v3_bounded(v3_figures, kind):
    figures = v3_figures[kind]
    assert figures["drift"] <= review.V3_DRIFT, figures
    assert figures["largest"] < 2047, figures


@pytest.mark.parametrize("kind", [
    pytest.param(kind, marks=[pytest.mark.xfail(strict=True, reason=V3_RETURN_FAILURES[kind])]
                 if kind in V3_RETURN_FAILURES else [])
    for kind in review.V3_WINDOWS])
def test_v3_converges_after_return(v3_figures, kind):
    assert converged(v3_figures[kind]), v3_figures[kind]


@pytest.mark.parametrize("kind", V3_EMPTY)
def test_v3_held_below_floor(v3_figures, kind):
    figures = v3_figures[kind]
    start, end = review.V3_WINDOWS[kind]
    assert figures["statuses"] == {"motion": (end - start) // 8}, figures
    assert figures["drift"] == 0


def test_v3_empty_slot_floor_zero(monkeypatch):
    # FLOOR = 0 with the alpha test and the bound on every word gives the
    # release 1.0 figures
    monkeypatch.setattr(tfb, "weak_prior", lambda exponent: False)
    figures = review.case_v3("empty slot", motion_floor=0)
    assert figures["statuses"] == {"written": 713, "bound": 287}, figures
    assert figures["drift"] == figures["largest"] == 2048
    assert figures["settle"] == 244 and converged(figures)


# ----------------------------------------------------------------------------
# Skip guards and covariance range
# ----------------------------------------------------------------------------

def test_guards_act():
    record, settle, final = review.case_guards()
    assert record.skips["alpha"] >= 1 and record.skips["bound"] >= 1, record.skips
    assert all(not tfb.weak_prior(update.exponent) for update in record.updates
               if update.status in ("alpha", "bound"))
    for previous, update in zip(record.updates, record.updates[1:]):
        if update.status != "written":
            assert (update.matrix, update.exponent, update.mantissas) == \
                   (previous.matrix, previous.exponent, previous.mantissas)
    assert settle is not None and final < convergence.TARGET


def test_covariance_normalised():
    # A loss reads exactly 0, so the floor is cleared to let the loss run Q
    # up to the bound
    updates = review.case_covariance(motion_floor=0)
    bound = tfb.exponent_bound(review.FORGET, review.PROBE)
    written = [update for update in updates if update.status == "written"]
    assert len(written) > 2000
    for update in written:
        largest = max(abs(value) for value in update.mantissas)
        assert 4096 <= largest <= 8191 or update.exponent == 31, update
        assert all(-8192 <= value <= 8191 for value in update.mantissas), update

    # Below the bound only a weak word is written with a lower E, and E
    # settles within one step of the bound
    for older, newer in zip(written, written[1:]):
        if newer.exponent < bound and not tfb.weak_prior(older.exponent):
            assert newer.exponent >= older.exponent, (older, newer)
    settled = [update for update in written if 4000 <= update.turn < 6000]
    assert {update.exponent for update in settled} <= {bound - 1, bound, bound + 1, bound + 2}

    # The loss runs Q up to the bound, where updates are skipped
    lost = [update for update in updates if 6000 <= update.turn < 20000]
    assert any(update.status == "bound" for update in lost)
    assert min(update.exponent for update in lost if update.status == "written") >= bound - 1


# ----------------------------------------------------------------------------
# V4: no update without a probe, with feedback off or in the guard
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def v4_run():
    return review.case_v4()


def test_v4_no_update_without_probe(v4_run):
    processor, updates, matrices = v4_run
    before = [event for event in updates if event[5] < review.V4_PROBE_LINE]
    assert len(before) > 500
    assert all(event[4] in ("valid", "flag") for event in before)
    assert all(matrix == tfb.IDENTITY for lane in matrices[review.V4_PROBE_LINE] for matrix in lane)


def test_v4_guard_after_probe_write(v4_run):
    processor, updates, _ = v4_run
    window = range(review.V4_PROBE_LINE, review.V4_PROBE_LINE + tfb.GUARD_CYCLES)
    guarded = [event for event in updates if event[5] in window]
    assert len(guarded) == tfb.SLOTS // 2
    assert all(event[4] == "guard" for event in guarded)
    assert processor.skips["guard"] == len(guarded)
    assert any(event[4] == "written" for event in updates if event[5] >= window.stop)


def test_v4_no_update_with_feedback_off(v4_run):
    processor, updates, matrices = v4_run
    # Updates in the turn after the switch opens still pair probes applied before it
    settled = review.V4_FEEDBACK_OFF_LINE + tfb.SLOTS
    later = [event for event in updates if event[5] >= settled]
    assert len(later) > 1000
    assert all(event[4] == "flag" for event in later)
    assert matrices["end"] == matrices[settled] != matrices[review.V4_PROBE_LINE]
    assert processor.read(tfb.ADDR_UPDATES) == sum(event[4] == "written" for event in updates)


# ----------------------------------------------------------------------------
# Review of the motion floor: one noise sample over the floor
# ----------------------------------------------------------------------------

@pytest.mark.xfail(strict=True, reason="the floor lowers the rate at which ADC noise reaches an update "
                   "(9.9e-8 an update at 2 LSB rms, 5.4e-4 at 3 LSB rms), but the first one that passes "
                   "meets the weak initial prior and moves D by about 1024, with an entry at saturation")
def test_single_noise_pass_bounded():
    word = tfb.CovarianceWord()
    word.hold_probe((1, -1), True)
    result = tfb.rls_update(word, (16, 0), tfb.IDENTITY, review.PROBE, review.FORGET, 0)
    assert result.written
    drift = max(abs(result.matrix[row][col] - tfb.IDENTITY[row][col]) for row in range(2) for col in range(2))
    assert drift <= review.V3_DRIFT, result.matrix
