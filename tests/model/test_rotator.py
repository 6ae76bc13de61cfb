import math
import random

import numpy as np
import pytest

from model.burst_map import scan_page
from model.rotator import cosine, phase, phase_index, rotate_bin, rotate_symbol, sine, subcarrier
from model.state import Record, apply_ranging, record_read

N = 2048
B = 64
MASK32 = 0xFFFFFFFF


def tag(**fields):
    base = dict(frame=0, symbol=0, lcode=0, page_valid=1, ranging=0, ranging_owner=0,
                t_start=0, win_shift=0)
    base.update(fields)
    return base


def full_page(owner):
    return scan_page([(1, owner)] * 128)


def test_sine_table_quadrants():
    for idx in range(4096):
        assert abs(sine(idx) - 32767 * math.sin(2 * math.pi * idx / 4096)) <= 1
        assert abs(cosine(idx) - 32767 * math.cos(2 * math.pi * idx / 4096)) <= 1
    assert sine(1024) == 32767 and sine(3072) == -32767 and cosine(0) == 32767


def test_phase_index_rounds_to_nearest():
    assert phase_index(0) == 0
    assert phase_index((1 << 19) - 1) == 0
    assert phase_index(1 << 19) == 1
    assert phase_index(MASK32) == 0
    assert phase_index(0x80000000) == 2048


def test_rotation_matches_complex_multiply():
    rng = random.Random(2)
    for _ in range(500):
        x = complex(rng.randint(-90000, 90000), rng.randint(-90000, 90000))
        rho = rng.getrandbits(32)
        out_i, out_q = rotate_bin(int(x.real), int(x.imag), rho)
        turned = x * np.exp(-2j * math.pi * phase_index(rho) / 4096)
        assert abs(out_i - turned.real) < 8 and abs(out_q - turned.imag) < 8


def test_rotation_saturates():
    out_i, out_q = rotate_bin(131071, 131071, 1 << 29)     # 45 degrees
    assert (out_i, out_q) == (131071, 0)


def test_passes_unrotated():
    rng = random.Random(4)
    bins_i = [rng.randint(-1000, 1000) for _ in range(N)]
    bins_q = [rng.randint(-1000, 1000) for _ in range(N)]
    records = [Record(alpha=123456, theta_ref=77, ranged=1, stage=2, dalpha=9) for _ in range(256)]
    page = full_page(3)

    for t in (tag(page_valid=0), tag(ranging=1)):
        out_i, out_q, info = rotate_symbol(bins_i, bins_q, t, page, records)
        assert out_i == bins_i and out_q == bins_q
        assert not any(e["eligible"] or e["stage"] or e["dalpha"] for e in info)

    records[3].ranged = 0
    out_i, out_q, info = rotate_symbol(bins_i, bins_q, tag(), page, records)
    assert out_i == bins_i and out_q == bins_q
    assert info[0] == {"eligible": 0, "owner": 3, "last": 0, "km": 0, "stage": 2, "dalpha": 9}
    assert info[1023]["last"] == 0 and info[2047]["last"] == 1

    out_i, out_q, info = rotate_symbol(bins_i, bins_q, tag(), scan_page([(0, 0)] * 128), records)
    assert out_i == bins_i and info[5]["owner"] == 0


def test_group_accumulation_matches_formula():
    # rho once per group, alpha per bin, and a step of -2048 alpha where the
    # subcarrier index wraps from 1023 to -1024 inside a group
    rng = random.Random(6)
    for _ in range(20):
        record = Record(theta_ref=rng.getrandbits(32), t_ref=rng.getrandbits(32),
                        eps21=rng.randint(-(1 << 23), (1 << 23) - 1), alpha=rng.getrandbits(32))
        t_start = rng.getrandbits(32)
        start = rng.randrange(0, N, 16)
        rho = phase(record, t_start, subcarrier(start))
        for b in range(start, min(N, start + 1200)):
            if b != start:
                rho = (rho + record.alpha - (record.alpha << 11 if b == 1024 else 0)) & MASK32
            assert rho == phase(record, t_start, subcarrier(b))


def test_removes_known_slope_and_carrier_phase():
    # float cross-check: an OFDM modem delayed by tau with carrier offset eps,
    # windowed B samples early, and the ranging record that the correlator
    # would write for it
    rng = np.random.default_rng(7)
    L, tau, eps = 128, 17, 0.2
    owner = 5
    symbols = 4
    X = 3000 * (rng.choice([-1, 1], (symbols, N)) + 1j * rng.choice([-1, 1], (symbols, N)))

    body = np.fft.ifft(X, axis=1)
    tx = np.concatenate([np.concatenate([b[-L:], b]) for b in body])
    n = np.arange(len(tx) + 200)
    rx = np.zeros(len(n), complex)
    rx[tau:tau + len(tx)] = tx
    rx *= np.exp(2j * np.pi * eps * n / N)

    result = {"detected": True, "tau_hat": tau, "lm_max": 0, "phi_p": round(2 * eps * 2 ** 21)}
    record = apply_ranging(Record(), result, 0, 0)
    # common phase of a window that starts at T_s + L - B, measured from t_ref = 0
    record.theta_ref = round(eps * (L - B + (N - 1) / 2) / N * 2 ** 32) & MASK32
    records = [Record() for _ in range(256)]
    records[owner] = record

    for s in range(symbols):
        t_start = s * (N + L)
        window = rx[t_start + L - B: t_start + L - B + N]
        bins = np.fft.fft(window)
        before = bins * np.conj(X[s][np.arange(N)])
        out_i, out_q, info = rotate_symbol(np.round(bins.real).astype(int), np.round(bins.imag).astype(int),
                                           tag(symbol=s, t_start=t_start), full_page(owner), records)
        after = (np.array(out_i) + 1j * np.array(out_q)) * np.conj(X[s])
        assert all(e["eligible"] for e in info)

        # bins in processing order carry k = b for b < 1024
        slope_before = np.angle(np.sum(before[1:1024] * np.conj(before[:1023])))
        slope_after = np.angle(np.sum(after[1:1024] * np.conj(after[:1023])))
        # the window slope is -2 pi (B + tau) / N per bin, less a small bias from
        # the carrier offset's leakage, and the rotator removes exactly that
        assert abs(slope_before + 2 * np.pi * (B + tau) / N) < 1e-2
        assert abs(slope_after - slope_before - 2 * np.pi * (B + tau) / N) < 1e-4
        assert abs(slope_after) < 1e-2
        assert abs(np.angle(np.sum(after))) < 0.01
        assert abs(np.angle(np.sum(before))) > 0.05 or s == 0


# DRIFT

def rotated(record, t_start, owner=3, seed=8):
    rng = random.Random(seed)
    bins_i = [rng.randint(-5000, 5000) for _ in range(N)]
    bins_q = [rng.randint(-5000, 5000) for _ in range(N)]
    records = [Record() for _ in range(256)]
    records[owner] = record
    out_i, out_q, info = rotate_symbol(bins_i, bins_q, tag(t_start=t_start), full_page(owner), records)
    return bins_i, bins_q, out_i, out_q, info


def extrapolated(alpha, drift, elapsed):
    return (alpha + ((drift * elapsed + 256) >> 9)) & MASK32


@pytest.mark.parametrize("elapsed", [2176, 1 << 17, (1 << 20) + 5, -2560, -5000000, -(1 << 31), (1 << 31) - 1])
@pytest.mark.parametrize("drift", [53687, -53687])
def test_rotation_applies_the_extrapolated_slope(elapsed, drift):
    t_ref = 0x12345678
    record = Record(theta_ref=0x9ABCDEF0, t_ref=t_ref, eps21=-300000, alpha=0xFFF00000, dalpha=42,
                    stage=2, ranged=1, drift=drift)
    t_start = (t_ref + elapsed) & MASK32
    bins_i, bins_q, out_i, out_q, info = rotated(record, t_start)
    alpha_x = 0xFFF00000 if elapsed == -(1 << 31) else extrapolated(0xFFF00000, drift, elapsed)
    for b in (0, 1, 8, 1023, 1024, 1500, 2047):
        rho = (0x9ABCDEF0 - 300000 * (elapsed & MASK32) + subcarrier(b) * alpha_x) & MASK32
        assert (out_i[b], out_q[b]) == rotate_bin(bins_i[b], bins_q[b], rho), b
    assert phase(record, t_start, 5) == (0x9ABCDEF0 - 300000 * (elapsed & MASK32) + 5 * alpha_x) & MASK32


def test_unsigned_elapsed_would_turn_the_bins():
    # With t_ref ahead, an unsigned elapsed adds drift * 2^23 to the slope. For a
    # drift of 104.5 units (53,504) that is a whole number of turns at every pilot
    # spacing, so only the bins between the pilots show it.
    record = Record(t_ref=5001000, alpha=0x20000000, ranged=1, drift=53504)
    signed_alpha = extrapolated(0x20000000, 53504, -5000000)
    unsigned_alpha = extrapolated(0x20000000, 53504, (-5000000) & MASK32)
    assert (unsigned_alpha - signed_alpha) & MASK32 == (53504 << 23) & MASK32 != 0
    assert ((unsigned_alpha - signed_alpha) * 8) & MASK32 == 0
    assert record_read(record, 1000)[0] == signed_alpha

    _, _, out_i, out_q, _ = rotated(record, 1000)
    wrong = Record(t_ref=1000, alpha=unsigned_alpha, ranged=1)
    _, _, wrong_i, wrong_q, _ = rotated(wrong, 1000)
    pilots = range(0, N, 8)
    assert all((out_i[b], out_q[b]) == (wrong_i[b], wrong_q[b]) for b in pilots)
    assert any((out_i[b], out_q[b]) != (wrong_i[b], wrong_q[b]) for b in range(1, N, 8))


@pytest.mark.parametrize("elapsed, stage, stage_x", [
    (0, 2, 2), ((1 << 17) - 1, 2, 2), (1 << 17, 2, 1), (-(1 << 17), 3, 1), ((1 << 20) - 1, 2, 1),
    (1 << 20, 2, 0), (-(1 << 20), 1, 0), (-(1 << 31), 2, 0), (1 << 17, 0, 0),
])
def test_estimators_receive_the_capped_stage(elapsed, stage, stage_x):
    record = Record(t_ref=1 << 30, stage=stage, dalpha=0xABCDEF, ranged=1, drift=-100)
    _, _, _, _, info = rotated(record, ((1 << 30) + elapsed) & MASK32)
    assert {(e["stage"], e["dalpha"]) for e in info} == {(stage_x, 0xABCDEF)}


def test_group_accumulation_with_drift():
    # the per-bin step is alpha_x, and the wrap step 2048 alpha_x
    rng = random.Random(9)
    for _ in range(20):
        record = Record(theta_ref=rng.getrandbits(32), t_ref=rng.getrandbits(32),
                        eps21=rng.randint(-(1 << 23), (1 << 23) - 1), alpha=rng.getrandbits(32),
                        drift=rng.randint(-(1 << 17), (1 << 17) - 1))
        t_start = rng.getrandbits(32)
        alpha_x, _ = record_read(record, t_start)
        start = rng.randrange(0, N, 16)
        rho = phase(record, t_start, subcarrier(start))
        for b in range(start, min(N, start + 1200)):
            if b != start:
                rho = (rho + alpha_x - (alpha_x << 11 if b == 1024 else 0)) & MASK32
            assert rho == phase(record, t_start, subcarrier(b))
