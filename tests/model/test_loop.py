import math
from types import SimpleNamespace

import numpy as np
import pytest

from model.cordic import cordic_vec
from model.fixed import norm
from model.loop import RECIP, loop_update, next_stage
from model.pilots import PilotEstimator, pilot_sign, subcarrier

N = 2048
MASK32 = 0xFFFFFFFF
PREFIXES = (128, 256, 512)


def record(**fields):
    values = dict(theta_ref=0, t_ref=0, eps21=0, alpha=0, dalpha=0, stage=0, ranged=1)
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


# CLOSED LOOP

def closed_loop(minislots, eps_true, tau, L, symbols, seed, eps_error=0.05, tau_error=2.0, snr_db=20.0,
                stage=0, update=True):
    # Float channel and rotator around the bit-exact estimator and loop update
    rng = np.random.default_rng(seed)
    amplitude = 16000.0
    noise = amplitude / math.sqrt(2 * 10 ** (snr_db / 10))
    slope = -tau / N                                       # turns per subcarrier
    first = 64 - minislots // 2
    owned = set(range(first, first + minislots))
    km = -1024 + 8 * (min(owned) + max(owned) + 1)
    order = [j for j in ((q + 64) % 128 for q in range(128)) if j in owned]
    last_minislot = order[-1]

    state = record(eps21=round((eps_true + eps_error) * 2 ** 21),
                   alpha=round((slope - tau_error / N) * 2 ** 32) & MASK32, stage=stage)
    estimator = PilotEstimator()
    log = []
    phase0 = rng.uniform(-math.pi, math.pi)
    for s in range(symbols):
        t_start = s * (N + L)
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
            rho = (state.theta_ref + state.eps21 * (t_start - state.t_ref) + k * state.alpha) & MASK32
            z = y * np.exp(-2j * math.pi * rho / 2 ** 32)
            out_i[b], out_q[b] = round(z.real), round(z.imag)
            for name, value in (("eligible", 1), ("owner", 1), ("last", int(j == last_minislot)),
                                ("km", km), ("stage", state.stage), ("dalpha", state.dalpha)):
                info[name][b] = value
        tag = SimpleNamespace(frame=s // 8, symbol=s % 8, lcode=PREFIXES.index(L), t_start=t_start)
        (req,) = estimator.symbol(out_i, out_q, info, tag)
        before = state
        after, commit = loop_update(state, req, 1, 2)
        if update:
            state = after

        # slope error at the band edge, measured this symbol and held in the state
        edge = max(abs(-1024 + 16 * min(owned) - km), abs(-1024 + 16 * max(owned) + 15 - km))
        residual = slope - ((before.alpha + (1 << 31)) % 2 ** 32 - (1 << 31)) / 2 ** 32
        measured = commit["phi_slope"] / 2 ** 22 / (8, 64, 512)[before.stage]
        held = slope - ((after.alpha + (1 << 31)) % 2 ** 32 - (1 << 31)) / 2 ** 32
        log.append(dict(stage=before.stage, eps=abs(eps_true - after.eps21 / 2 ** 21),
                        measured=2 * math.pi * edge * abs(measured - residual) if req["nslope"] else None,
                        held=2 * math.pi * edge * abs(held)))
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
