import numpy as np
import pytest

from model.timing import (B, N, PREFIX, TAG_BITS, pack_tag, prefix_length, symbol_tags,
                          unpack_tag, zero_fill)
from model.window import BUFFER, READ_DELAY, read_complete, window, window_start


# SYMBOL TIMING

def test_tag_layout():
    assert TAG_BITS == 73
    tag = {"frame": 0xABCD, "symbol": 5, "lcode": 2, "page_valid": 1, "ranging": 1,
           "ranging_owner": 0x5A, "t_start": 0x89ABCDEF, "win_shift": -64}
    word = pack_tag(tag)
    assert word & 0xFFFF == 0xABCD
    assert (word >> 16) & 7 == 5
    assert (word >> 19) & 3 == 2
    assert (word >> 21) & 3 == 3
    assert (word >> 23) & 0xFF == 0x5A
    assert (word >> 31) & 0xFFFFFFFF == 0x89ABCDEF
    assert word >> 63 == (-64) & 0x3FF
    assert unpack_tag(word) == tag


def test_symbol_starts_follow_own_frame_prefix():
    # PREFIX written during frame 0 takes effect at frame 1
    prefix_at = lambda nin: 0 if nin < 5000 else 2
    tags = symbol_tags(3 * 8 * 2560, start_offset=100, prefix_at=prefix_at)
    assert tags[0]["t_start"] == 0 and tags[0]["lcode"] == 0
    assert [t["t_start"] for t in tags[:9]] == [s * (N + 128) for s in range(9)]
    assert all(t["lcode"] == 0 for t in tags[:8])
    assert all(t["lcode"] == 2 for t in tags[8:])
    assert tags[9]["t_start"] - tags[8]["t_start"] == N + 512
    assert [(t["frame"], t["symbol"]) for t in tags[6:10]] == [(0, 6), (0, 7), (1, 0), (1, 1)]


def test_start_offset_and_stream_end():
    tags = symbol_tags(1000 + 3 * (N + 256), start_offset=1000, prefix_at=1)
    assert len(tags) == 3
    tags = symbol_tags(1001 + 3 * (N + 256), start_offset=1000, prefix_at=1)
    assert len(tags) == 4


def test_map_latch_per_frame():
    answers = {0: (True, False, 7), 1: (True, True, 9), 2: (False, True, 9)}
    tags = symbol_tags(3 * 8 * (N + 128), latch=lambda f: answers[f])
    by_frame = {t["frame"]: t for t in tags if t["symbol"] == 0}
    assert by_frame[0]["page_valid"] == 1 and by_frame[0]["ranging"] == 0
    assert by_frame[0]["ranging_owner"] == 0
    assert by_frame[1]["ranging"] == 1 and by_frame[1]["ranging_owner"] == 9
    # an invalid page never starts a ranging frame
    assert by_frame[2]["page_valid"] == 0 and by_frame[2]["ranging"] == 0


def test_zero_fill_counts_underruns():
    i, q, count = zero_fill([5, -6, 7, 8], [1, 2, -3, 4], [True, False, True, False])
    assert list(i) == [5, 0, 7, 0] and list(q) == [1, 0, -3, 0] and count == 2


# WINDOW BUFFER

def test_window_start():
    assert window_start(1000, 128) == 1000 + 128 - B
    assert window_start(1000, 512, -30) == 1000 + 512 - B - 30
    assert window_start(1000, 256, None) == window_start(1000, 256, 0)


@pytest.mark.parametrize("L", PREFIX)
def test_read_schedule_fits_buffer(L):
    # every allowed detection reads samples that are stored and not yet overwritten
    for tau in range(-B, L - B):
        for k in (0, N - 1):
            age = READ_DELAY + k - (window_start(0, L, tau) + k)
            assert 0 < age <= READ_DELAY < BUFFER


@pytest.mark.parametrize("L", PREFIX)
def test_correlator_decides_before_read(L):
    last_position = -B + L - 1
    last_sample = last_position + N + L - 1
    assert last_sample <= 3006 < READ_DELAY


def test_reads_never_overlap():
    shortest = N + min(PREFIX)
    assert READ_DELAY + N - 1 < shortest + READ_DELAY
    # and the read of symbol s starts inside symbol s + 1
    assert N + max(PREFIX) < READ_DELAY < 2 * shortest


def test_window_extraction():
    i = np.arange(10000)
    q = -np.arange(10000)
    wi, wq = window(i, q, 300, offset=50)
    assert wi[0] == 350 and wi[-1] == 350 + N - 1 and wq[5] == -355
    wi, _ = window(i, q, -60, offset=50)
    assert not wi[:10].any() and wi[10] == 0 and wi[11] == 1
    with pytest.raises(ValueError):
        window(i, q, 10000 - N + 1)


def test_read_complete():
    assert read_complete(0, 0, READ_DELAY + N)
    assert not read_complete(0, 0, READ_DELAY + N - 1)


@pytest.mark.parametrize("L", PREFIX)
def test_window_spectrum_against_float(L):
    # a window inside the prefix sees the symbol's spectrum with a linear phase
    rng = np.random.default_rng(L)
    t_s = 700
    for tau in (-B, 0, L - B):
        spectrum = np.exp(2j * np.pi * rng.random(N))
        scale = 300 * np.sqrt(N)
        body = np.fft.ifft(spectrum) * scale
        stream = np.zeros(t_s + 3 * N, dtype=complex)
        stream[t_s + tau:t_s + tau + L + N] = np.concatenate((body[-L:], body))
        i = np.round(stream.real).astype(np.int64)
        q = np.round(stream.imag).astype(np.int64)
        wi, wq = window(i, q, window_start(t_s, L, 0))
        seen = np.fft.fft(wi + 1j * wq) / scale
        k = np.arange(N)
        expected = spectrum * np.exp(-2j * np.pi * k * (tau + B) / N)
        assert np.max(np.abs(seen - expected)) < 0.02
        # a ranging shift of tau_hat = tau brings the window back to B samples early
        wi, wq = window(i, q, window_start(t_s, L, tau))
        seen = np.fft.fft(wi + 1j * wq) / scale
        assert np.max(np.abs(seen - spectrum * np.exp(-2j * np.pi * k * B / N))) < 0.02


def test_prefix_length_codes():
    assert [prefix_length(c) for c in range(3)] == [128, 256, 512]
