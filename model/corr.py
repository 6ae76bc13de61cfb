import numpy as np

from model.cordic import cordic_vec
from model.fixed import asr, bitlen, log2q, norm, rnd, sat
from model.timing import B, FRAME_SYMBOLS, N

LM_NONE = -32768
CORR_THRESH = -384
CORR_CONFIRM = -320


def corr_products(i, q):
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    delayed_i = np.zeros_like(i)
    delayed_q = np.zeros_like(q)
    if len(i) > N:
        delayed_i[N:] = i[:-N]
        delayed_q[N:] = q[:-N]

    # |product| <= 2^22, so int64 is exact
    c_re = sat(asr(delayed_i * i + delayed_q * q, 6), 18)
    c_im = sat(asr(delayed_i * q - delayed_q * i, 6), 18)
    e = asr(i * i + q * q, 6)
    return c_re, c_im, e


def sliding(x, L):
    # sum of x[n - L + 1 .. n] indexed by n, products before enable are zero
    total = np.concatenate(([0], np.cumsum(np.asarray(x, dtype=np.int64))))
    n = np.arange(len(x))
    return total[n + 1] - total[np.maximum(n + 1 - L, 0)]


def corr_sums(c_re, c_im, e, L):
    # element d is the position d = n - N - L + 1 (index 0 = first sample after enable)
    first = N + L - 1
    return sliding(c_re, L)[first:], sliding(c_im, L)[first:], sliding(e, L)[first:]


def metric(p_re, p_im, r):
    p_re, p_im, r = int(p_re), int(p_im), int(r)
    sh = max(0, bitlen(r) - 17)
    pn_re = sat(asr(p_re, sh), 18)
    pn_im = sat(asr(p_im, sh), 18)
    rn = asr(r, sh)
    num = pn_re * pn_re + pn_im * pn_im
    if num == 0 or rn == 0:
        return LM_NONE
    return log2q(num) - 2 * log2q(rn)


def corr_metric(P_re, P_im, R):
    return np.array([metric(a, b, c) for a, b, c in zip(P_re, P_im, R)], dtype=np.int64)


def ranging_search(i, q, t0, L, thresh=CORR_THRESH, offset=0, confirm=CORR_CONFIRM):
    # i, q start at the first sample after enable, local index n = index - offset
    c_re, c_im, e = corr_products(i, q)
    P_re = sliding(c_re, L)
    P_im = sliding(c_im, L)
    R = sliding(e, L)

    # sample index at which position d = t0 - B holds
    first = t0 + offset - B + N + L - 1
    if first < 0 or first + L > len(P_re):
        raise ValueError("stream does not cover the search of the frame at t0 = %d" % t0)

    # first strict maximum, equal to the threshold and track-maximum sequence
    lm_max = None
    best = 0
    for j in range(L):
        lm = metric(P_re[first + j], P_im[first + j], R[first + j])
        if lm_max is None or lm > lm_max:
            lm_max = lm
            best = j

    result = {
        "candidate": lm_max > thresh,
        "detected": False,
        "tau_hat": best - B,
        "lm": lm_max,
        "lm_max": lm_max,
        "lm_sum": None,
        "p_sum": (0, 0),
        "r_sum": 0,
        "phi_p": 0,
        "eps21": 0,
    }
    if not result["candidate"]:
        return result

    # confirmation on the sums over the frame's eight symbols
    n_hat = first + best
    last = n_hat + (FRAME_SYMBOLS - 1) * (N + L)
    if last >= len(P_re):
        raise ValueError("stream ends before the last capture at sample %d" % last)
    points = n_hat + (N + L) * np.arange(FRAME_SYMBOLS)
    p_sum = (int(P_re[points].sum()), int(P_im[points].sum()))
    r_sum = int(R[points].sum())
    lm_sum = metric(p_sum[0], p_sum[1], r_sum)
    result.update(p_sum=p_sum, r_sum=r_sum, lm_sum=lm_sum, lm=lm_sum, detected=lm_sum > confirm)
    if result["detected"]:
        phi_p = cordic_vec(*norm(*p_sum))
        result.update(phi_p=phi_p, eps21=rnd(phi_p, 1))
    return result
