import os

import numpy as np

from model import fft
from model.fft import N, fft2048, fft2048_stream

RMS_BOUND = 3.5
PEAK_BOUND = 40


def reference(xi, xq):
    return np.fft.fft(np.asarray(xi) + 1j * np.asarray(xq)) / 32


def test_generated_twiddles_match():
    for stage in fft.TWIDDLED:
        path = os.path.join("rtl", "gen", "fft_twiddle_s%d.hex" % stage)
        with open(path) as f:
            lines = [line.strip() for line in f if not line.startswith("//")]
        expected = ["%09x" % (((c & 0x3FFFF) << 18) | (s & 0x3FFFF)) for c, s in fft.twiddle_table(stage)]
        assert lines == expected, path


def test_twiddle_range():
    for stage in fft.TWIDDLED:
        w_re, w_im = fft.twiddles(stage)
        assert w_re[0, 0] == fft.ONE and w_im[0, 0] == 0
        assert np.abs(w_re).max() <= fft.ONE and np.abs(w_im).max() <= fft.ONE
        # every product x * w stays below 2^34 in magnitude, so int64 cannot overflow
        assert 2 * (1 << 17) * fft.ONE < (1 << 35)


def test_random_against_numpy():
    rng = np.random.default_rng(20)
    for _ in range(40):
        xi = rng.integers(-2048, 2048, N)
        xq = rng.integers(-2048, 2048, N)
        bins_i, bins_q = fft2048(xi, xq)
        ref = reference(xi, xq)
        error = bins_i + 1j * bins_q - ref
        assert np.sqrt(np.mean(np.abs(error) ** 2)) < RMS_BOUND
        assert max(np.abs(error.real).max(), np.abs(error.imag).max()) < PEAK_BOUND


def test_full_scale_tone():
    n = np.arange(N)
    for k in (0, 1, 37, 1023, 1024, 2047):
        x = 2047 * np.exp(2j * np.pi * k * n / N)
        xi = np.round(x.real).astype(np.int64)
        xq = np.round(x.imag).astype(np.int64)
        bins_i, bins_q = fft2048(xi, xq)
        assert abs(abs(bins_i[k] + 1j * bins_q[k]) - 131008) < PEAK_BOUND
        others = np.delete(np.abs(bins_i + 1j * bins_q), k)
        assert others.max() < PEAK_BOUND


def test_impulse_is_flat():
    xi = np.zeros(N, dtype=np.int64)
    xq = np.zeros(N, dtype=np.int64)
    xi[0] = 2047
    bins_i, bins_q = fft2048(xi, xq)
    assert np.abs(bins_i - 2047 / 32).max() <= 2
    assert np.abs(bins_q).max() <= 1


def test_stream_is_bit_reversed():
    rng = np.random.default_rng(3)
    xi = rng.integers(-2048, 2048, N)
    xq = rng.integers(-2048, 2048, N)
    stream_i, stream_q = fft2048_stream(xi, xq)
    bins_i, bins_q = fft2048(xi, xq)
    for position in (0, 1, 2, 3, 1024, 1500, 2047):
        k = fft.bit_reverse(position)
        assert stream_i[position] == bins_i[k] and stream_q[position] == bins_q[k]


def test_saturation_stays_in_range():
    n = np.arange(N)
    xi = np.where(np.cos(2 * np.pi * 5 * n / N) >= 0, 2047, -2048)
    xq = np.where(np.sin(2 * np.pi * 5 * n / N) >= 0, 2047, -2048)
    bins_i, bins_q = fft2048(xi, xq)
    assert bins_i.max() <= 131071 and bins_i.min() >= -131072
    assert bins_q.max() <= 131071 and bins_q.min() >= -131072
    # the complex square wave drives bin 5 into saturation
    assert max(abs(bins_i[5]), abs(bins_q[5])) >= 131071
