import copy

from model import state
from model.cordic import cordic_vec
from model.fixed import asr, norm, rnd, sat

N = 2048
MASK32 = 0xFFFFFFFF
RECIP = (30840, 29127, 26214)
SLOPE_SHIFT = (7, 4, 1, 1)    # stage 3 is taken as stage 2
SPACING = (8, 64, 512, 512)
COMMIT_TYPE = 1
DRIFT_HOLD = 15


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def next_stage(stage, nslope, phi_slope):
    if nslope == 0 and stage > 0:
        return stage - 1
    if nslope >= 16 and abs(phi_slope) < (1 << 18) and stage < 2:
        return stage + 1
    if abs(phi_slope) > (1 << 20) and stage > 0:
        return stage - 1
    return stage


def result_words(lane, tag, modem, eps21, alpha, phi_step, phi_slope):
    word0 = ((COMMIT_TYPE << 28) | ((lane & 3) << 26) | ((tag.symbol & 7) << 23)
             | ((modem & 0xFF) << 15) | (tag.frame & 0x7FFF))
    word1 = eps21 & MASK32
    word2 = alpha & MASK32
    word3 = (((phi_step >> 8) & 0xFFFF) << 16) | ((phi_slope >> 8) & 0xFFFF)
    return [word0, word1, word2, word3]


def drift_update(drift, phi_slope, lprev, elapsed, g_d, stage):
    # second integrator: consecutive symbols only, at D >= 64 and below half a sample
    spacing = SPACING[stage]
    if elapsed != N + (128 << lprev) or g_d == DRIFT_HOLD:
        return drift
    if spacing < 64 or abs(phi_slope) >= 1024 * spacing:
        return drift
    d_drift = asr(phi_slope * RECIP[lprev], 16)
    return sat(drift + rnd(d_drift, g_d), state.DRIFT_BITS)


def loop_update(record, request, g_a, g_f, lane=0, g_d=4):
    tag = request["tag"]
    nstep, nslope = request["nstep"], request["nslope"]

    # angles
    phi_slope = cordic_vec(*norm(request["zslope_i"], request["zslope_q"])) if nslope > 0 else 0
    phi_step = cordic_vec(*norm(request["zstep_i"], request["zstep_q"])) if nstep > 0 else 0

    # corrections
    d_alpha = phi_slope << SLOPE_SHIFT[request["stage"]]
    d_eps21 = rnd(phi_step * RECIP[request["lprev"]], 16)

    # new state, from the slope extrapolated to the symbol start
    eps21 = signed(record.eps21, 24)
    alpha_x, stage_x = state.record_read(record, tag.t_start)
    new_eps21 = sat(eps21 + rnd(d_eps21, g_f), 24) if nstep > 0 else eps21
    new_alpha = (alpha_x + rnd(d_alpha, g_a)) & MASK32 if nslope > 0 else alpha_x
    new_dalpha = (new_alpha - alpha_x) & MASK32
    elapsed = (tag.t_start - record.t_ref) & MASK32
    new_theta = (record.theta_ref + eps21 * elapsed - request["km"] * new_dalpha) & MASK32
    new_drift = drift_update(signed(record.drift, state.DRIFT_BITS), phi_slope, request["lprev"], elapsed, g_d, request["stage"])

    new = copy.copy(record)
    new.theta_ref = new_theta
    new.t_ref = tag.t_start & MASK32
    new.eps21 = new_eps21
    new.alpha = new_alpha
    new.dalpha = new_dalpha
    new.stage = next_stage(stage_x, nslope, phi_slope)
    new.drift = new_drift

    modem = request["modem"]
    commit = {
        "modem": modem,
        "phi_step": phi_step,
        "phi_slope": phi_slope,
        "words": result_words(lane, tag, modem, new_eps21, new_alpha, phi_step, phi_slope),
    }
    return new, commit
