import numpy as np
import pytest

from model.corr import (CORR_CONFIRM, CORR_THRESH, LM_NONE, corr_metric, corr_products, corr_sums,
                        metric, ranging_search)
from model.fixed import log2q
from model.timing import B, N

PREFIXES = (128, 256, 512)


def ranging_stream(L, tau, eps, width=16, snr_db=20.0, t0=3000, frames_after=1, seed=1, scale=300.0,
                   symbols=8):
    # one ranging frame of CP-OFDM symbols starting tau samples after t0, the burst in the first few
    rng = np.random.default_rng(seed)
    length = t0 + 8 * (N + L) + frames_after * (N + L) + 1024
    signal = np.zeros(length, dtype=complex)
    first_bin = 16 * int(rng.integers(0, 128 - width))
    bins = (first_bin + np.arange(16 * width)) % N
    position = t0 + tau
    for _ in range(symbols):
        spectrum = np.zeros(N, dtype=complex)
        spectrum[bins] = (rng.choice([-1, 1], len(bins)) + 1j * rng.choice([-1, 1], len(bins))) / np.sqrt(2)
        body = np.fft.ifft(spectrum) * N / np.sqrt(len(bins))
        symbol = np.concatenate((body[-L:], body))
        signal[position:position + N + L] = symbol
        position += N + L
    n = np.arange(length)
    signal *= np.exp(2j * np.pi * eps * n / N)

    # noise over the whole band, time-domain SNR 16W/N of the per-subcarrier SNR
    noise_power = N / (16 * width) * 10 ** (-snr_db / 10)
    noise = np.sqrt(noise_power / 2) * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    x = (signal + noise) * scale
    i = np.clip(np.round(x.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(x.imag), -2048, 2047).astype(np.int64)
    return i, q


# PRODUCTS AND SUMS

def test_products_match_definition():
    rng = np.random.default_rng(2)
    i = rng.integers(-2048, 2048, 3000)
    q = rng.integers(-2048, 2048, 3000)
    i[2100:2110] = -2048
    q[2100:2110] = -2048
    i[52:62] = -2048
    q[52:62] = -2048
    c_re, c_im, e = corr_products(i, q)
    for n in range(len(i)):
        di = int(i[n - N]) if n >= N else 0
        dq = int(q[n - N]) if n >= N else 0
        re = (di * int(i[n]) + dq * int(q[n])) >> 6
        im = (di * int(q[n]) - dq * int(i[n])) >> 6
        assert c_re[n] == max(-(1 << 17), min((1 << 17) - 1, re))
        assert c_im[n] == max(-(1 << 17), min((1 << 17) - 1, im))
        assert e[n] == (int(i[n]) ** 2 + int(q[n]) ** 2) >> 6
    # the -2048 corner saturates the real part
    assert c_re[2105] == (1 << 17) - 1
    assert e.max() < 1 << 18


def test_products_before_enable_are_zero():
    rng = np.random.default_rng(3)
    i = rng.integers(-2048, 2048, N + 10)
    q = rng.integers(-2048, 2048, N + 10)
    c_re, c_im, _ = corr_products(i, q)
    assert not c_re[:N].any() and not c_im[:N].any()
    assert c_re[N:].any()


@pytest.mark.parametrize("L", PREFIXES)
def test_sums_match_definition(L):
    rng = np.random.default_rng(L)
    i = rng.integers(-2048, 2048, 2 * N + 2 * L)
    q = rng.integers(-2048, 2048, 2 * N + 2 * L)
    c_re, c_im, e = corr_products(i, q)
    P_re, P_im, R = corr_sums(c_re, c_im, e, L)
    assert len(P_re) == len(i) - N - L + 1
    for d in range(0, len(P_re), 37):
        n = d + N + L - 1
        assert P_re[d] == c_re[n - L + 1:n + 1].sum()
        assert P_im[d] == c_im[n - L + 1:n + 1].sum()
        assert R[d] == e[n - L + 1:n + 1].sum()
        # P(d) is the lag-N correlation starting at d
        direct = sum(int(i[d + k]) * int(i[d + k + N]) + int(q[d + k]) * int(q[d + k + N]) >> 6
                     for k in range(L))
        assert abs(P_re[d] - direct) <= L


def test_sum_widths():
    # a full-scale constant stream reaches the largest sums
    i = np.full(N + 600, -2048)
    q = np.full(N + 600, -2048)
    c_re, c_im, e = corr_products(i, q)
    P_re, _, R = corr_sums(c_re, c_im, e, 512)
    assert P_re.max() < 1 << 26 and R.max() < 1 << 27


# METRIC

def test_log2q_scale():
    assert log2q(1) == 0
    assert log2q(2) == 256
    assert log2q(3) == 256 + 128
    assert log2q(255) == 7 * 256 + 254


def test_metric_values():
    # |P| = R gives M = 1, log2 0
    assert metric(1000, 0, 1000) == 0
    assert metric(0, 700, 1000) == log2q(490000) - 2 * log2q(1000)
    # half of R in each component gives M = 0.5
    assert metric(1 << 20, 1 << 20, 1 << 21) == -256
    assert metric(0, 0, 1000) == LM_NONE
    assert metric(5, 5, 0) == LM_NONE


def test_metric_normalization_saturates():
    # R shifted to 17 bits while P is larger than R saturates to 18 bits
    r = (1 << 20) + 12345
    sh = 4
    p = 3 << 20
    lm = metric(p, -p, r)
    pn = (1 << 17) - 1
    assert lm == log2q(pn * pn + (1 << 17) ** 2) - 2 * log2q(r >> sh)


def test_metric_against_float():
    rng = np.random.default_rng(5)
    for _ in range(2000):
        r = int(rng.integers(1 << 12, 1 << 26))
        m = rng.uniform(0.02, 1.0)
        a = rng.uniform(0, 2 * np.pi)
        p_re = int(round(np.sqrt(m) * r * np.cos(a)))
        p_im = int(round(np.sqrt(m) * r * np.sin(a)))
        exact = 256 * np.log2(max(p_re * p_re + p_im * p_im, 1) / r / r)
        # log2q reads low by up to 0.086 (22 counts) per logarithm
        assert -23 <= metric(p_re, p_im, r) - exact <= 46


def test_metric_array():
    P_re = np.array([0, 1000, 1 << 20])
    P_im = np.array([0, 0, 1 << 20])
    R = np.array([10, 1000, 1 << 21])
    assert list(corr_metric(P_re, P_im, R)) == [LM_NONE, 0, -256]


# SEARCH

def search_sequence(lm_values, thresh):
    # threshold, then track maximum, as the reference detector runs it
    state = "idle"
    lm_max = None
    best = None
    for j, lm in enumerate(lm_values):
        if state == "idle" and lm > thresh:
            state = "track"
            lm_max, best = lm, j
        elif state == "track" and lm > lm_max:
            lm_max, best = lm, j
    return best, lm_max


def test_search_equals_first_maximum():
    # a detection of the sequence is the first strict maximum of the window
    rng = np.random.default_rng(6)
    for _ in range(3000):
        values = list(rng.integers(-600, 100, int(rng.integers(1, 40))))
        thresh = int(rng.integers(-700, 120))
        best, lm_max = search_sequence(values, thresh)
        first_max = int(np.argmax(values))
        if max(values) > thresh:
            assert (best, lm_max) == (first_max, max(values))
        else:
            assert best is None


@pytest.mark.parametrize("L", PREFIXES)
@pytest.mark.parametrize("tau, eps", [(-64, 0.31), (0, -0.12), (40, 0.0), (17, -0.44)])
def test_ranging_estimates(L, tau, eps):
    t0 = 2500
    tau = min(tau, L - B - 1)
    i, q = ranging_stream(L, tau, eps, t0=t0, seed=L + tau)
    offset = 300
    result = ranging_search(i, q, t0 - offset, L, offset=offset)
    assert result["detected"]
    assert abs(result["tau_hat"] - tau) <= 40
    assert abs(result["eps21"] / 2 ** 21 - eps) < 0.01
    assert result["lm_max"] > CORR_THRESH and result["lm_sum"] > CORR_CONFIRM


@pytest.mark.parametrize("L", PREFIXES)
def test_timing_spread(L):
    # the peak wanders by a few samples on noise, far less than the back-off B
    errors = []
    for seed in range(12):
        i, q = ranging_stream(L, 10, 0.2, seed=100 + seed)
        result = ranging_search(i, q, 3000, L)
        assert result["detected"]
        errors.append(result["tau_hat"] - 10)
    errors = np.abs(errors)
    assert np.median(errors) <= 3
    assert errors.max() < B // 2


def test_ranging_near_half_spacing():
    i, q = ranging_stream(256, 10, 0.48, seed=9)
    result = ranging_search(i, q, 3000, 256)
    assert result["detected"]
    assert abs(result["eps21"] / 2 ** 21 - 0.48) < 0.01


def test_carrier_sum_and_angle():
    i, q = ranging_stream(128, 5, 0.2, seed=4)
    result = ranging_search(i, q, 3000, 128)
    c_re, c_im, e = corr_products(i, q)
    P_re, P_im, R = corr_sums(c_re, c_im, e, 128)
    d = 3000 + result["tau_hat"]
    points = [d + s * (N + 128) for s in range(8)]
    assert result["p_sum"] == (int(P_re[points].sum()), int(P_im[points].sum()))
    assert result["r_sum"] == int(R[points].sum())
    assert result["lm_sum"] == metric(*result["p_sum"], result["r_sum"])
    assert result["lm"] == result["lm_sum"] and result["detected"]
    angle = np.angle(complex(*result["p_sum"]))
    assert abs(result["phi_p"] - angle * 2 ** 21 / np.pi) < 200
    assert result["eps21"] == (result["phi_p"] + 1) >> 1


def test_noise_only_is_a_miss():
    rng = np.random.default_rng(8)
    length = 3000 + 8 * (N + 128) + 4000
    i = np.round(rng.standard_normal(length) * 200).astype(np.int64)
    q = np.round(rng.standard_normal(length) * 200).astype(np.int64)
    result = ranging_search(i, q, 3000, 128)
    assert not result["candidate"] and not result["detected"]
    assert result["lm"] == result["lm_max"] <= CORR_THRESH
    assert result["phi_p"] == 0 and result["eps21"] == 0 and result["p_sum"] == (0, 0)
    assert result["lm_sum"] is None


def test_candidate_without_confirmation():
    # a burst in symbol 0 alone places the window but the eight-symbol sums reject it
    i, q = ranging_stream(256, 12, 0.3, symbols=1, seed=40)
    result = ranging_search(i, q, 3000, 256)
    assert result["candidate"] and not result["detected"]
    assert abs(result["tau_hat"] - 12) <= 40
    assert result["lm"] == result["lm_sum"] <= CORR_CONFIRM
    assert result["phi_p"] == 0 and result["eps21"] == 0


def test_confirmation_is_strict():
    i, q = ranging_stream(128, 0, -0.1, seed=41)
    result = ranging_search(i, q, 3000, 128)
    assert result["detected"]
    tie = ranging_search(i, q, 3000, 128, confirm=result["lm_sum"])
    assert tie["candidate"] and not tie["detected"]
    tie = ranging_search(i, q, 3000, 128, thresh=result["lm_max"])
    assert not tie["candidate"] and not tie["detected"]


def test_narrow_burst_misses_at_twenty_db():
    # one minislot puts the metric near 0.19, below both thresholds
    misses = 0
    for seed in range(4):
        i, q = ranging_stream(128, 0, 0.1, width=1, seed=20 + seed)
        misses += not ranging_search(i, q, 3000, 128)["detected"]
    assert misses == 4


def test_wide_burst_detects_at_twenty_db():
    for L in PREFIXES:
        i, q = ranging_stream(L, 3, -0.25, width=8, seed=30 + L)
        result = ranging_search(i, q, 3000, L)
        assert result["detected"]
        assert abs(result["eps21"] / 2 ** 21 + 0.25) < 0.01


def test_search_before_enable_reads_zero():
    # frame 0 ranging with START_OFFSET below B puts the first positions before enable
    i, q = ranging_stream(128, -20, 0.1, t0=40, seed=12)
    result = ranging_search(i, q, 0, 128, offset=40)
    assert result["detected"]
    assert abs(result["tau_hat"] + 20) <= 40


def test_short_stream_is_refused():
    i = np.zeros(N + 100, dtype=np.int64)
    with pytest.raises(ValueError):
        ranging_search(i, i, 0, 128)
