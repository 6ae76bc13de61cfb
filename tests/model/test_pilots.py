import cmath
import math
from types import SimpleNamespace

import pytest

from model.gen_tables import sine_table
from model.pilots import PilotEstimator, cosine, pilot_sign, sine, subcarrier

N = 2048
FIELDS = ("eligible", "owner", "last", "km", "stage", "dalpha")


def tag(symbol=0, lcode=0, frame=0, t_start=0):
    return SimpleNamespace(frame=frame, symbol=symbol, lcode=lcode, page_valid=1, ranging=0,
                           ranging_owner=0, t_start=t_start, win_shift=0)


def grant(owners, stage=0, dalpha=0, eligible=True):
    # owners maps minislot j to modem; returns per-bin info as the rotator passes it on
    span = {}
    for j, m in owners.items():
        low, high = span.get(m, (j, j))
        span[m] = (min(low, j), max(high, j))
    last = {}
    for q in range(128):
        j = (q + 64) % 128
        if j in owners:
            last[owners[j]] = j
    info = {name: [0] * N for name in FIELDS}
    for b in range(N):
        j = ((b >> 4) + 64) % 128
        if j in owners:
            m = owners[j]
            low, high = span[m]
            values = (int(eligible), m, int(last[m] == j), -1024 + 8 * (low + high + 1), stage, dalpha)
            for name, value in zip(FIELDS, values):
                info[name][b] = value
    return info


def pilots(phase_of_k, amplitude=20000):
    out_i, out_q = [0] * N, [0] * N
    for b in range(0, N, 8):
        value = pilot_sign(b) * amplitude * cmath.exp(1j * phase_of_k(subcarrier(b)))
        out_i[b], out_q[b] = int(round(value.real)), int(round(value.imag))
    return out_i, out_q


def angle(request, name):
    return math.atan2(request[name + "_q"], request[name + "_i"])


def test_sine_lookup_matches_table():
    table = sine_table()
    assert sine(0) == 0 and sine(1024) == 32767 and sine(2048) == 0 and sine(3072) == -32767
    assert cosine(0) == 32767 and cosine(2048) == -32767
    for idx in range(4096):
        assert abs(sine(idx) - 32767 * math.sin(2 * math.pi * idx / 4096)) <= 1
    assert sine(5) == table[5] and sine(1024 + 5) == table[1019]


def test_pilot_sign():
    assert [pilot_sign(b) for b in (0, 8, 16, 24, 2040)] == [1, -1, -1, 1, 1]


def test_first_symbol_has_slope_but_no_step():
    estimator = PilotEstimator()
    info = grant({j: 7 for j in range(64, 68)})
    out_i, out_q = pilots(lambda k: 0.01 * k)
    (request,) = estimator.symbol(out_i, out_q, info, tag())
    assert request["modem"] == 7 and request["nstep"] == 0
    # 8 pilots at bins 0 to 56, adjacent pairs only inside the symbol
    assert request["nslope"] == 7
    assert angle(request, "zslope") == pytest.approx(0.08, abs=0.002)


def test_grant_across_dc_commits_once_after_last_group():
    estimator = PilotEstimator()
    info = grant({63: 4, 64: 4})
    out_i, out_q = pilots(lambda k: 0.0)
    estimator.symbol(out_i, out_q, info, tag(0))
    requests = estimator.symbol(out_i, out_q, info, tag(1))
    assert len(requests) == 1
    # pilots 0, 8 (first group) and 2032, 2040 (last group); the pair across DC is not formed
    assert requests[0]["nstep"] == 4 and requests[0]["nslope"] == 2
    assert requests[0]["km"] == 0


def test_interleaved_modems_keep_their_own_sums():
    owners = {j: 10 + (j & 1) for j in range(20, 40)}
    alone = {j: 10 for j in range(20, 40) if j & 1 == 0}
    out_i, out_q = pilots(lambda k: 0.02 * k)

    both, single = PilotEstimator(), PilotEstimator()
    for s in range(2):
        requests = both.symbol(out_i, out_q, grant(owners), tag(s))
        reference = single.symbol(out_i, out_q, grant(alone), tag(s))
    assert [r["modem"] for r in requests] == [10, 11]
    assert requests[0]["zstep_i"] == reference[0]["zstep_i"]
    assert requests[0]["nstep"] == reference[0]["nstep"] == 20
    # minislots of modem 10 are 32 bins apart, so at D = 8 only the pair inside each one forms
    assert requests[0]["nslope"] == reference[0]["nslope"] == 10
    assert requests[0]["zslope_q"] == reference[0]["zslope_q"]


def test_step_removes_slope_update():
    # A slope update of dalpha between symbols turns bin k by -(k - km) * dalpha after the
    # rotator; the step estimate must not see it.
    # most pilots lie above km, so an uncorrected update would move the mean phase
    owners = {j: 3 for j in (10, 11, *range(100, 120))}
    km = -1024 + 8 * (10 + 119 + 1)
    dalpha = 1 << 18
    turn = 2 * math.pi * dalpha / 2 ** 32
    before = pilots(lambda k: 0.3)
    after = pilots(lambda k: 0.3 - (k - km) * turn)

    estimator = PilotEstimator()
    estimator.symbol(*before, grant(owners), tag(0))
    (corrected,) = estimator.symbol(*after, grant(owners, dalpha=dalpha), tag(1))
    estimator = PilotEstimator()
    estimator.symbol(*before, grant(owners), tag(0))
    (plain,) = estimator.symbol(*after, grant(owners, dalpha=0), tag(1))
    assert abs(angle(corrected, "zstep")) < 0.002
    assert abs(angle(plain, "zstep")) > 0.05


def test_grant_change_keeps_the_step_pivot():
    # The commit after symbol 0 pivoted theta at the old centre. The new grant moves k_m,
    # and the step must still see no phase change.
    old_grant = {j: 3 for j in range(100, 110)}
    new_grant = {j: 3 for j in range(104, 120)}
    old_km = -1024 + 8 * (100 + 109 + 1)
    dalpha = 1 << 20
    turn = 2 * math.pi * dalpha / 2 ** 32
    before = pilots(lambda k: 0.3)
    after = pilots(lambda k: 0.3 - (k - old_km) * turn)

    estimator = PilotEstimator()
    estimator.symbol(*before, grant(old_grant), tag(0))
    (request,) = estimator.symbol(*after, grant(new_grant, dalpha=dalpha), tag(1))
    assert request["km"] == -1024 + 8 * (104 + 119 + 1)
    assert request["nstep"] == 12
    assert abs(angle(request, "zstep")) < 0.002


def test_ineligible_pilots_give_no_request_and_no_step():
    owners = {j: 9 for j in range(0, 4)}
    out_i, out_q = pilots(lambda k: 0.0)
    estimator = PilotEstimator()
    assert estimator.symbol(out_i, out_q, grant(owners, eligible=False), tag(0)) == []
    (request,) = estimator.symbol(out_i, out_q, grant(owners), tag(1))
    assert request["nstep"] == 0


def test_previous_prefix_is_passed_on():
    owners = {j: 1 for j in range(64, 66)}
    out_i, out_q = pilots(lambda k: 0.0)
    estimator = PilotEstimator()
    estimator.symbol(out_i, out_q, grant(owners), tag(0, lcode=0))
    (first,) = estimator.symbol(out_i, out_q, grant(owners), tag(7, lcode=0))
    (second,) = estimator.symbol(out_i, out_q, grant(owners), tag(0, lcode=2, frame=1))
    assert first["lprev"] == 0 and second["lprev"] == 0
    (third,) = estimator.symbol(out_i, out_q, grant(owners), tag(1, lcode=2, frame=1))
    assert third["lprev"] == 2


def test_slope_spacing_follows_stage():
    owners = {j: 2 for j in range(64, 128)}
    out_i, out_q = pilots(lambda k: 0.001 * k)
    counts = []
    for stage in range(3):
        (request,) = PilotEstimator().symbol(out_i, out_q, grant(owners, stage=stage), tag())
        counts.append(request["nslope"])
        assert angle(request, "zslope") == pytest.approx(0.001 * (8, 64, 512)[stage], abs=0.003)
    # 128 pilots at bins 0 to 1016
    assert counts == [127, 120, 64]


def test_full_scale_pilots_stay_in_range():
    owners = {j: 6 for j in range(128)}
    out_i = [-(1 << 17)] * N
    out_q = [-(1 << 17)] * N
    estimator = PilotEstimator()
    estimator.symbol(out_i, out_q, grant(owners), tag(0))
    (request,) = estimator.symbol(out_i, out_q, grant(owners, dalpha=0x12345678), tag(1))
    for name in ("zstep_i", "zstep_q", "zslope_i", "zslope_q"):
        assert -(1 << 39) <= request[name] < (1 << 39)
    assert request["nstep"] == 256 and request["nslope"] == 254


def test_step_pairs_consecutive_symbols_only():
    owners = {j: 5 for j in range(64, 72)}
    out_i, out_q = pilots(lambda k: 0.0)
    estimator = PilotEstimator()
    estimator.symbol(out_i, out_q, grant(owners), tag(2, lcode=1, frame=3))
    (after_gap,) = estimator.symbol(out_i, out_q, grant(owners), tag(4, lcode=2, frame=3))
    assert after_gap["nstep"] == 0
    (following,) = estimator.symbol(out_i, out_q, grant(owners), tag(5, lcode=2, frame=3))
    assert following["nstep"] == 16 and following["lprev"] == 2


def test_frame_number_wrap_keeps_the_step():
    owners = {j: 5 for j in range(64, 72)}
    out_i, out_q = pilots(lambda k: 0.0)
    estimator = PilotEstimator()
    steps = []
    for frame, symbol in [(0xFFFF, s) for s in range(8)] + [(0, 0), (0, 1)]:
        (request,) = estimator.symbol(out_i, out_q, grant(owners), tag(symbol, lcode=symbol % 3, frame=frame))
        steps.append(request["nstep"])
    assert steps == [0] + [16] * 9
    assert request["lprev"] == 0


def test_first_symbol_0_after_lane_start_never_pairs():
    owners = {j: 5 for j in range(64, 72)}
    out_i, out_q = pilots(lambda k: 0.0)

    # the earlier stream's last symbols leave the FFT after the start
    estimator = PilotEstimator()
    for symbol in range(7):
        estimator.symbol(out_i, out_q, grant(owners), tag(symbol, frame=0xFFFF))
    estimator.lane_start()
    (stale,) = estimator.symbol(out_i, out_q, grant(owners), tag(7, frame=0xFFFF))
    (first,) = estimator.symbol(out_i, out_q, grant(owners), tag(0, frame=0))
    (second,) = estimator.symbol(out_i, out_q, grant(owners), tag(1, frame=0))
    assert [stale["nstep"], first["nstep"], second["nstep"]] == [16, 0, 16]

    # a symbol 0 of the earlier stream takes the first symbol's place, and frame 0 symbol 0
    # still cannot pair, because it does not follow that symbol
    estimator = PilotEstimator()
    estimator.symbol(out_i, out_q, grant(owners), tag(0, frame=9))
    estimator.symbol(out_i, out_q, grant(owners), tag(7, frame=9))
    estimator.lane_start()
    (stale,) = estimator.symbol(out_i, out_q, grant(owners), tag(0, frame=10))
    (first,) = estimator.symbol(out_i, out_q, grant(owners), tag(0, frame=0))
    assert [stale["nstep"], first["nstep"]] == [0, 0]
