import math
from types import SimpleNamespace

import numpy as np
import pytest

from model.cordic import cordic_vec
from model.fixed import norm
from model.loop import RECIP, drift_update, loop_update, next_stage
from model.pilots import PilotEstimator, pilot_sign, subcarrier
from model.rotator import phase
from model.state import record_read

N = 2048
MASK32 = 0xFFFFFFFF
PREFIXES = (128, 256, 512)


def record(**fields):
    values = dict(theta_ref=0, t_ref=0, eps21=0, alpha=0, dalpha=0, stage=0, ranged=1, drift=0)
    values.update(fields)
    return SimpleNamespace(**values)


def request(**fields):
    values = dict(modem=5, zstep_i=0, zstep_q=0, zslope_i=0, zslope_q=0, nstep=0, nslope=0,
                  stage=0, km=0, lprev=0,
                  tag=SimpleNamespace(frame=0x1234, symbol=3, t_start=1000))
    values.update(fields)
    return values


def test_recip_table():
    assert RECIP == tuple(round(2 ** 26 / (N + L)) for L in PREFIXES)


def test_empty_request_advances_phase_only():
    old = record(theta_ref=100, t_ref=200, eps21=-3000, alpha=0xDEADBEEF, dalpha=77, stage=2)
    new, commit = loop_update(old, request(km=-40), 1, 2)
    assert (new.eps21, new.alpha, new.dalpha, new.stage, new.t_ref) == (-3000, 0xDEADBEEF, 0, 1, 1000)
    assert new.theta_ref == (100 - 3000 * 800) & MASK32
    assert commit["phi_step"] == 0 and commit["phi_slope"] == 0
    assert old.alpha == 0xDEADBEEF and old.stage == 2


def test_step_and_slope_arithmetic():
    zs, zl = (300000, 40000), (-5000000, 9000000)
    req = request(zstep_i=zs[0], zstep_q=zs[1], zslope_i=zl[0], zslope_q=zl[1], nstep=20, nslope=19,
                  stage=1, km=96, lprev=2)
    old = record(theta_ref=5, t_ref=1000 - 2560, eps21=1000, alpha=0xFFFFFF00, stage=1)
    new, commit = loop_update(old, req, 3, 0)
    phi_step, phi_slope = cordic_vec(*norm(*zs)), cordic_vec(*norm(*zl))
    d_alpha = phi_slope << 4
    d_eps21 = (phi_step * 26214 + (1 << 15)) >> 16
    assert commit["phi_step"] == phi_step and commit["phi_slope"] == phi_slope
    assert new.eps21 == 1000 + d_eps21
    assert new.dalpha == ((d_alpha + 4) >> 3) & MASK32
    assert new.alpha == (0xFFFFFF00 + new.dalpha) & MASK32
    assert new.theta_ref == (5 + 1000 * 2560 - 96 * new.dalpha) & MASK32
    # |phi_slope| is above pi/2, so the stage falls back
    assert new.stage == 0


def test_carrier_offset_saturates():
    req = request(zstep_i=-100, zstep_q=-1, nstep=1, lprev=0)
    new, _ = loop_update(record(eps21=-(1 << 23) + 10), req, 1, 0)
    assert new.eps21 == -(1 << 23)


@pytest.mark.parametrize("stage, nslope, phi, expected", [
    (0, 0, 0, 0), (2, 0, 0, 1), (0, 16, 1000, 1), (0, 15, 1000, 0), (1, 16, -(1 << 18) + 1, 2),
    (1, 16, 1 << 18, 1), (2, 200, 10, 2), (2, 200, (1 << 20) + 1, 1), (0, 200, (1 << 20) + 1, 0),
    (1, 5, -(1 << 20) - 1, 0), (3, 20, 5, 3),
])
def test_stage_rule(stage, nslope, phi, expected):
    assert next_stage(stage, nslope, phi) == expected


def test_result_words():
    tag = SimpleNamespace(frame=0x9234, symbol=6, t_start=0)
    req = request(modem=0xAB, zstep_i=1000, zstep_q=-1000, nstep=3, tag=tag)
    new, commit = loop_update(record(), req, 1, 2, lane=3)
    words = commit["words"]
    assert words[0] == (1 << 28) | (3 << 26) | (6 << 23) | (0xAB << 15) | 0x1234
    assert words[1] == new.eps21 & MASK32 and words[2] == new.alpha
    assert words[3] == ((commit["phi_step"] >> 8) & 0xFFFF) << 16


# DRIFT INTEGRATOR

def slope_request(phi_sign=1, stage=0, lprev=0, t_start=100000):
    # a slope residual of about 0.02 rad, whose drift step stays inside the field at stages 1 and 2
    return request(zslope_i=1 << 20, zslope_q=20000 * phi_sign, nslope=30, stage=stage,
                   lprev=lprev, tag=SimpleNamespace(frame=2, symbol=4, t_start=t_start))


def expected_drift(drift, req, g_d):
    phi_slope = cordic_vec(*norm(req["zslope_i"], req["zslope_q"]))
    spacing = (8, 64, 512)[req["stage"]]
    if spacing < 64 or abs(phi_slope) >= 1024 * spacing:
        return drift
    d_drift = (phi_slope * RECIP[req["lprev"]]) >> 16
    step = d_drift if g_d == 0 else (d_drift + (1 << (g_d - 1))) >> g_d
    return max(-(1 << 17), min((1 << 17) - 1, drift + step))


@pytest.mark.parametrize("lprev", [0, 1, 2])
@pytest.mark.parametrize("g_d", [0, 1, 4, 9])
@pytest.mark.parametrize("sign", [1, -1])
def test_drift_follows_the_slope_residual(lprev, g_d, sign):
    req = slope_request(sign, stage=1, lprev=lprev)
    old = record(t_ref=100000 - (N + PREFIXES[lprev]), alpha=0x12345678, drift=-3000, stage=1)
    new, _ = loop_update(old, req, 1, 2, g_d=g_d)
    assert new.drift == expected_drift(-3000, req, g_d)
    assert new.drift != -3000
    assert abs(new.drift) < (1 << 17) - 1


def test_drift_scaling():
    # a residual of one sample over one symbol span at prefix 128 is 2^21 * 2^9 / 2176 drift LSBs
    req = request(zslope_i=1 << 20, zslope_q=3000, nslope=30, lprev=0, stage=2,
                  tag=SimpleNamespace(frame=0, symbol=1, t_start=100000))
    phi_slope = cordic_vec(*norm(req["zslope_i"], req["zslope_q"]))
    assert 1000 < phi_slope < 3000
    old = record(t_ref=100000 - 2176)
    new, _ = loop_update(old, req, 1, 2, g_d=0)
    # RECIP(128) = 30840 is 2^26 / 2176 rounded down by 0.47, and asr floors
    assert 0 <= (phi_slope << 1) * 512 / 2176 - new.drift < 2


def test_drift_weighted_by_the_spacing():
    # an eighth of a sample read at D = 64 moves the drift by an eighth of the same reading at D = 512
    at_64 = drift_update(0, 64 * (1 << 11) // 8, 0, 2176, 0, 1)
    at_512 = drift_update(0, 512 * (1 << 11) // 8, 0, 2176, 0, 2)
    assert at_512 == (131072 * RECIP[0]) >> 16
    assert at_64 == (16384 * RECIP[0]) >> 16
    assert abs(8 * at_64 - at_512) < 8


def test_drift_kept_at_the_shortest_spacing():
    assert drift_update(77, 3000, 0, 2176, 0, 0) == 77
    assert drift_update(77, 3000, 0, 2176, 0, 1) != 77


@pytest.mark.parametrize("stage, limit", [(1, 1 << 16), (2, 1 << 19)])
def test_drift_kept_above_half_a_sample(stage, limit):
    for sign in (1, -1):
        step = (sign * (limit - 1) * RECIP[0]) >> 16
        assert drift_update(0, sign * (limit - 1), 0, 2176, 4, stage) == (step + 8) >> 4
        assert drift_update(0, sign * limit, 0, 2176, 4, stage) == 0


def test_drift_gain_15_holds():
    req = slope_request()
    old = record(t_ref=100000 - 2176, drift=12345)
    new, _ = loop_update(old, req, 1, 2, g_d=15)
    assert new.drift == 12345
    # the slope update itself goes on
    assert new.alpha != old.alpha and new.dalpha != 0


@pytest.mark.parametrize("lprev", [0, 1, 2])
@pytest.mark.parametrize("offset", [-1, 1, 128, -2176, 1 << 20])
def test_drift_needs_the_previous_symbol(lprev, offset):
    # next holds only for a record written exactly N + L_prev samples before
    req = slope_request(lprev=lprev)
    old = record(t_ref=100000 - (N + PREFIXES[lprev]) - offset, drift=777)
    new, _ = loop_update(old, req, 1, 2, g_d=0)
    assert new.drift == 777


def test_next_uses_the_previous_prefix():
    # the record was written N + 512 samples before, but the request names prefix 128
    req = slope_request(stage=1, lprev=0)
    new, _ = loop_update(record(t_ref=100000 - 2560, drift=5), req, 1, 2, g_d=0)
    assert new.drift == 5
    new, _ = loop_update(record(t_ref=100000 - 2560, drift=5), slope_request(stage=1, lprev=2), 1, 2, g_d=0)
    assert new.drift != 5


def test_next_across_the_count_wrap():
    req = slope_request(stage=1, lprev=1, t_start=100)
    new, _ = loop_update(record(t_ref=(100 - 2304) & MASK32, drift=5), req, 1, 2, g_d=0)
    assert new.drift == expected_drift(5, req, 0)


def test_drift_without_slope_pairs_is_kept():
    req = request(zstep_i=1000, zstep_q=50, nstep=4, nslope=0, lprev=0,
                  tag=SimpleNamespace(frame=0, symbol=1, t_start=2176))
    new, _ = loop_update(record(t_ref=0, drift=-999), req, 1, 2, g_d=0)
    assert new.drift == -999


@pytest.mark.parametrize("sign, start, limit", [(1, (1 << 17) - 20, (1 << 17) - 1), (-1, -(1 << 17) + 20, -(1 << 17))])
def test_drift_saturates(sign, start, limit):
    req = slope_request(sign, stage=2, lprev=0)
    assert abs(expected_drift(0, req, 0)) > 1000
    new, _ = loop_update(record(t_ref=100000 - 2176, drift=start, stage=2), req, 1, 2, g_d=0)
    assert new.drift == limit
    again, _ = loop_update(dict_record(new, t_ref=100000 - 2176), req, 1, 2, g_d=0)
    assert again.drift == limit


def dict_record(old, **fields):
    values = dict(vars(old))
    values.update(fields)
    return record(**values)


def test_commit_starts_from_the_extrapolated_slope():
    req = slope_request(stage=1, lprev=2)
    old = record(theta_ref=77, t_ref=100000 - 2560, eps21=-1234, alpha=0x7FFFFF00, dalpha=5, stage=1,
                 drift=-53687)
    new, commit = loop_update(old, req, 2, 2, g_d=4)
    alpha_x = (0x7FFFFF00 + ((-53687 * 2560 + 256) >> 9)) & MASK32
    d_alpha = commit["phi_slope"] << 4
    assert new.alpha == (alpha_x + ((d_alpha + 2) >> 2)) & MASK32
    assert new.dalpha == (new.alpha - alpha_x) & MASK32
    assert new.theta_ref == (77 - 1234 * 2560 - 0 * new.dalpha) & MASK32
    assert commit["words"][2] == new.alpha


def test_commit_without_slope_pairs_writes_the_extrapolated_slope():
    req = request(nslope=0, tag=SimpleNamespace(frame=0, symbol=0, t_start=50000))
    old = record(t_ref=40000, alpha=1000, drift=512, stage=2)
    new, _ = loop_update(old, req, 1, 2)
    assert new.alpha == 1000 + 10000 and new.dalpha == 0 and new.t_ref == 50000


@pytest.mark.parametrize("elapsed, stage, expected", [
    ((1 << 17) - 1, 2, 2), (1 << 17, 2, 1), ((1 << 20) - 1, 2, 1), (1 << 20, 2, 0), (1 << 20, 1, 0),
    (-(1 << 17), 2, 1), (-(1 << 31), 2, 0),
])
def test_stage_rule_starts_from_the_capped_stage(elapsed, stage, expected):
    # no slope pairs and no step: the stage falls by one from stage_x, or stays at 0
    req = request(tag=SimpleNamespace(frame=0, symbol=0, t_start=0x10000000))
    old = record(t_ref=(0x10000000 - elapsed) & MASK32, stage=stage)
    new, _ = loop_update(old, req, 1, 2)
    assert new.stage == max(expected - 1, 0)
    # a clean, well-filled slope raises it by one from stage_x
    req = request(zslope_i=1 << 20, zslope_q=0, nslope=40, stage=expected,
                  tag=SimpleNamespace(frame=0, symbol=0, t_start=0x10000000))
    new, _ = loop_update(old, req, 1, 2)
    assert new.stage == min(expected + 1, 2)


def test_loop_reads_t_ref_ahead_signed():
    # a t_ref 5,000,000 samples after the symbol start extrapolates backwards
    req = request(nslope=0, tag=SimpleNamespace(frame=0, symbol=0, t_start=1000))
    old = record(t_ref=5001000, alpha=0x20000000, drift=53687, stage=2)
    new, _ = loop_update(old, req, 1, 2)
    assert new.alpha == (0x20000000 + ((53687 * -5000000 + 256) >> 9)) & MASK32
    assert new.stage == 0


# CLOSED LOOP

def closed_loop(minislots, eps_true, tau, L, symbols, seed, eps_error=0.05, tau_error=2.0, snr_db=20.0,
                stage=0, update=True, drift_ppm=0.0, g_d=4):
    # Float channel and rotator around the bit-exact estimator and loop update
    rng = np.random.default_rng(seed)
    amplitude = 16000.0
    noise = amplitude / math.sqrt(2 * 10 ** (snr_db / 10))
    first = 64 - minislots // 2
    owned = set(range(first, first + minislots))
    km = -1024 + 8 * (min(owned) + max(owned) + 1)
    order = [j for j in ((q + 64) % 128 for q in range(128)) if j in owned]
    last_minislot = order[-1]

    state = record(eps21=round((eps_true + eps_error) * 2 ** 21),
                   alpha=round(-(tau + tau_error) / N * 2 ** 32) & MASK32, stage=stage)
    estimator = PilotEstimator()
    log = []
    phase0 = rng.uniform(-math.pi, math.pi)
    for s in range(symbols):
        t_start = s * (N + L)
        slope = -(tau + drift_ppm * 1e-6 * t_start) / N   # turns per subcarrier
        out_i, out_q = np.zeros(N, dtype=np.int64), np.zeros(N, dtype=np.int64)
        info = {name: [0] * N for name in ("eligible", "owner", "last", "km", "stage", "dalpha")}
        for b in range(0, N, 8):
            j = ((b >> 4) + 64) % 128
            if j not in owned:
                continue
            k = subcarrier(b)
            turns = phase0 / (2 * math.pi) + eps_true * t_start / N + k * slope
            y = pilot_sign(b) * amplitude * np.exp(2j * math.pi * turns)
            y += noise * (rng.standard_normal() + 1j * rng.standard_normal())
            z = y * np.exp(-2j * math.pi * phase(state, t_start, k) / 2 ** 32)
            out_i[b], out_q[b] = round(z.real), round(z.imag)
            for name, value in (("eligible", 1), ("owner", 1), ("last", int(j == last_minislot)),
                                ("km", km), ("stage", record_read(state, t_start)[1]), ("dalpha", state.dalpha)):
                info[name][b] = value
        tag = SimpleNamespace(frame=s // 8, symbol=s % 8, lcode=PREFIXES.index(L), t_start=t_start)
        (req,) = estimator.symbol(out_i, out_q, info, tag)
        before = state
        applied, stage_x = record_read(before, t_start)
        after, commit = loop_update(state, req, 1, 2, g_d=g_d)
        if update:
            state = after

        # slope error at the band edge, measured this symbol and held in the state
        edge = max(abs(-1024 + 16 * min(owned) - km), abs(-1024 + 16 * max(owned) + 15 - km))
        residual = slope - ((applied + (1 << 31)) % 2 ** 32 - (1 << 31)) / 2 ** 32
        measured = commit["phi_slope"] / 2 ** 22 / (8, 64, 512)[stage_x]
        held = slope - ((after.alpha + (1 << 31)) % 2 ** 32 - (1 << 31)) / 2 ** 32
        log.append(dict(stage=stage_x, eps=abs(eps_true - after.eps21 / 2 ** 21),
                        measured=2 * math.pi * edge * abs(measured - residual) if req["nslope"] else None,
                        held=2 * math.pi * edge * abs(held), applied=2 * math.pi * edge * residual,
                        drift=after.drift))
    return log


def summary(log, tail=16):
    eps = [entry["eps"] for entry in log[-tail:]]
    stages = {}
    for entry in log:
        if entry["measured"] is not None:
            stages.setdefault(entry["stage"], []).append(entry["measured"])
    measured = {stage: math.sqrt(np.mean(np.square(v))) for stage, v in stages.items()}
    return max(eps), measured, log[-1]["stage"], log[-1]["held"]


@pytest.mark.parametrize("L", PREFIXES)
def test_full_band_modem_converges(L):
    log = closed_loop(128, eps_true=0.31, tau=-20.5, L=L, symbols=48, seed=L)
    eps, _, stage, held = summary(log)
    print("L=%d full band: residual eps %.4f, slope error held at the band edge %.4f rad" % (L, eps, held))
    assert stage == 2
    assert eps < 0.02
    assert held < 0.1


def test_slope_error_at_band_edge_by_stage():
    # The state is held exactly right, so each symbol shows the raw slope measurement error.
    errors = []
    for stage in range(3):
        log = closed_loop(128, eps_true=0.1, tau=-10.0, L=128, symbols=40, seed=10 + stage,
                          eps_error=0.0, tau_error=0.0, stage=stage, update=False)
        errors.append(summary(log)[1][stage])
    print("full band, rms slope error per symbol at the band edge, D = 8, 64, 512: %s rad"
          % ", ".join("%.4f" % e for e in errors))
    assert max(errors) < 0.2


@pytest.mark.parametrize("eps_true, seed", [(-0.45, 1), (0.12, 2), (0.44, 3)])
def test_narrow_modem_converges(eps_true, seed):
    log = closed_loop(8, eps_true=eps_true, tau=5.0, L=256, symbols=40, seed=seed, eps_error=-0.08)
    eps, _, _, _ = summary(log)
    print("8 minislots, eps %.2f: residual eps %.4f" % (eps_true, eps))
    assert eps < 0.02


@pytest.mark.parametrize("L", PREFIXES)
@pytest.mark.parametrize("drift_ppm", [50.0, -50.0])
def test_drift_integrator_removes_the_lag(L, drift_ppm):
    # A full-band modem whose timing walks 0.11 to 0.13 samples a symbol. The
    # first-order loop lags the walk, the second integrator takes the lag out.
    tracked = closed_loop(128, eps_true=0.2, tau=10.0, L=L, symbols=96, seed=20 + L, drift_ppm=drift_ppm,
                          eps_error=0.0, tau_error=0.0, g_d=4)
    held = closed_loop(128, eps_true=0.2, tau=10.0, L=L, symbols=96, seed=20 + L, drift_ppm=drift_ppm,
                       eps_error=0.0, tau_error=0.0, g_d=15)
    tail = slice(48, None)
    lag_tracked = math.sqrt(np.mean([e["applied"] ** 2 for e in tracked[tail]]))
    lag_held = math.sqrt(np.mean([e["applied"] ** 2 for e in held[tail]]))
    drift_lsb = -drift_ppm * 1e-6 * 2 ** 30
    estimate = np.mean([e["drift"] for e in tracked[tail]])
    print("L=%d %+.0f ppm: band-edge slope error applied %.3f rad tracked, %.3f rad held, drift %.0f of %.0f"
          % (L, drift_ppm, lag_tracked, lag_held, estimate, drift_lsb))
    assert lag_held > 0.3
    assert lag_tracked < 0.1
    assert abs(estimate - drift_lsb) < 0.05 * abs(drift_lsb)
    assert held[-1]["drift"] == 0
