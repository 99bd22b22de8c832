# ----------------------------------------------------------------------------
# test_review.py
# Plan review cases on the closed-loop beam
# ----------------------------------------------------------------------------

import pytest

import review_cases as review


# ----------------------------------------------------------------------------
# Case 1: D against the inverse kick response
# ----------------------------------------------------------------------------

def converges_to_inverse_response(tap_scale):
    values, updates = review.case1(tap_scale)
    inverse = round(1024 / review.CASE1_RESPONSE)
    settled = values[-10:]
    assert len(updates) > 200
    assert all(abs(value - inverse) <= 102 for value in settled), \
        f"D00 settled at {settled}, inverse response {inverse}"


@pytest.mark.xfail(strict=True, reason="the RLS fits the feedback's own control law: "
                   "D00 falls from 1024 to 513 in 17 updates and to 0 after 105, "
                   "never towards the inverse response -1024")
def test_case1_taps_half():
    converges_to_inverse_response(1)


@pytest.mark.xfail(strict=True, reason="with taps of -2.0 the first update drives D00 "
                   "to -2048, the loop runs away and D00 stays saturated")
def test_case1_taps_two():
    converges_to_inverse_response(4)


# ----------------------------------------------------------------------------
# Case 3: covariance over an injection transient
# ----------------------------------------------------------------------------

@pytest.fixture(scope="module")
def case3_updates():
    return review.case3()


def test_case3_positive_definite(case3_updates):
    assert len(case3_updates) > 100
    for update in case3_updates:
        m11, m12, m22, exponent = update["word"]
        assert 1 <= m11 <= 2047 and 1 <= m22 <= 2047, update
        assert -2048 <= m12 <= 2047 and 0 <= exponent <= 31, update
        assert m12 * m12 < m11 * m22, update


def test_case3_never_zero(case3_updates):
    for update in case3_updates:
        low, high = review.eigenvalues(update["word"])
        assert low > 0, update
        m11, _, m22, exponent = update["word"]
        assert max(m11, m22) >= 1024 or exponent == 31, update


def test_case3_adapts_after_transient(case3_updates):
    last_injection = max(review.CASE3_INJECTIONS)
    first_injection = min(review.CASE3_INJECTIONS)
    before = [update for update in case3_updates if update["turn"] < first_injection][-10:]
    after = [update for update in case3_updates if update["turn"] > last_injection]
    assert len(before) == 10 and len(after) > 40

    # Every update after the transient moves the covariance
    for older, newer in zip(after, after[1:]):
        assert older["word"] != newer["word"], newer

    # Excited direction recovers once the motion is small again
    reference = sum(review.along(update["word"], review.CASE3_DIRECTION) for update in before) / 10
    final = sum(review.along(update["word"], review.CASE3_DIRECTION) for update in after[-10:]) / 10
    assert final >= reference / 4, f"P along the motion {final:.3e} against {reference:.3e} before"
