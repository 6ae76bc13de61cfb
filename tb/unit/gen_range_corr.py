import math
import os
import random
import sys

import numpy as np

from spec_math import B, MASK32, N, Checks, cordic, norm, symbol_schedule, tag_word
from model.fixed import asr, log2q, rnd, sat

from model.corr import ranging_search

SEED = 37
LM_NONE = -32768
THRESH, CONFIRM = -384, -320


def products(i, q):
    """c_re, c_im and e for every sample, with zeros before enable."""
    i = np.asarray(i, dtype=np.int64)
    q = np.asarray(q, dtype=np.int64)
    i_old = np.concatenate([np.zeros(N, dtype=np.int64), i[:-N]])
    q_old = np.concatenate([np.zeros(N, dtype=np.int64), q[:-N]])
    c_re = np.clip((i_old * i + q_old * q) >> 6, -(1 << 17), (1 << 17) - 1)
    c_im = np.clip((i_old * q - q_old * i) >> 6, -(1 << 17), (1 << 17) - 1)
    e = (i * i + q * q) >> 6
    return c_re, c_im, e


def window_sum(x, end, length):
    """Sum of x[end - length + 1 .. end], samples before the stream being zero."""
    return int(x[max(0, end - length + 1):end + 1].sum())


def lm_of(p_re, p_im, r):
    sh = max(0, r.bit_length() - 17)
    pn_re, pn_im, rn = sat(asr(p_re, sh), 18), sat(asr(p_im, sh), 18), asr(r, sh)
    num = pn_re * pn_re + pn_im * pn_im
    if num == 0 or rn == 0:
        return LM_NONE
    return log2q(num) - 2 * log2q(rn)


def search(c, frame_start_nin, L, thresh, confirm):
    """Search and confirmation of a ranging frame whose first sample is nin."""
    c_re, c_im, e = c
    positions = []
    for j in range(L):
        end = frame_start_nin - B + j + N + L - 1          # sample whose arrival completes d = T_0 - B + j
        p_re, p_im, r = window_sum(c_re, end, L), window_sum(c_im, end, L), window_sum(e, end, L)
        positions.append((lm_of(p_re, p_im, r), p_re, p_im, r, end))

    # threshold, then track the maximum
    candidate = None
    for j, (lm, *_rest) in enumerate(positions):
        if candidate is None:
            if lm > thresh:
                candidate = j
        elif lm > positions[candidate][0]:
            candidate = j
    best = max(range(L), key=lambda j: (positions[j][0], -j))
    if candidate is None:
        return {"candidate": 0, "detected": 0, "tau": best - B, "lm": positions[best][0], "phi": 0,
                "last_sample": positions[-1][4]}

    end0 = positions[candidate][4]
    sums = [0, 0, 0]
    for s in range(8):
        end = end0 + s * (N + L)
        sums[0] += window_sum(c_re, end, L)
        sums[1] += window_sum(c_im, end, L)
        sums[2] += window_sum(e, end, L)
    lm_sum = lm_of(*sums)
    detected = int(lm_sum > confirm)
    phi = cordic(*norm(sums[0], sums[1])) if detected else 0
    return {"candidate": 1, "detected": detected, "tau": candidate - B, "lm": lm_sum, "phi": phi,
            "last_sample": end0 + 7 * (N + L)}


def add_burst(buf, rng, start, L, symbols, tau, eps, amplitude):
    """CP-OFDM symbols with random full-band bodies from local index start + tau."""
    at = start + tau
    for s in range(symbols):
        body = [complex(rng.gauss(0, amplitude), rng.gauss(0, amplitude)) for _ in range(N)]
        symbol = body[-L:] + body
        for k, value in enumerate(symbol):
            n = at + k
            if 0 <= n < len(buf):
                buf[n] += value * complex(math.cos(2 * math.pi * eps * n / N), math.sin(2 * math.pi * eps * n / N))
        at += N + L


def main(folder):
    rng = random.Random(SEED)
    checks = Checks("gen_range_corr")
    os.makedirs(folder, exist_ok=True)
    out = open(os.path.join(folder, "stimulus.txt"), "w")

    def stream(start_offset, frames, thresh, confirm, noise, cut=None, tail=6000):
        """frames: list of (prefix code, ranging owner or None, burst symbols, tau, eps, amplitude, extra noise)."""
        codes = [f[0] for f in frames] + [0] * 8
        starts, t = [], 0
        for code in codes:
            starts.append(t)
            t += 8 * (N + (128 << code))
        count = start_offset + starts[len(frames)] + tail
        frame_of = lambda nin: max(k for k in range(len(starts)) if starts[k] + start_offset <= nin)
        latch = lambda f: (1, int(f < len(frames) and frames[f][1] is not None),
                           frames[f][1] if f < len(frames) and frames[f][1] is not None else 0)
        symbols = symbol_schedule(count, start_offset, lambda nin: codes[frame_of(nin)], latch)

        # channel, in local index n, then rounded to 12 bits
        buf = [complex(rng.gauss(0, noise), rng.gauss(0, noise)) for _ in range(count)]
        for f, (code, owner, burst, tau, eps, amplitude, extra) in enumerate(frames):
            if owner is not None and burst:
                add_burst(buf, rng, starts[f] + start_offset, 128 << code, burst, tau, eps, amplitude)
            if extra:
                for n in range(starts[f] + start_offset, starts[f + 1] + start_offset):
                    buf[n] += complex(rng.gauss(0, extra), rng.gauss(0, extra))
        clip = lambda v: max(-2048, min(2047, int(round(v))))
        x_i = [clip(v.real) for v in buf]
        x_q = [clip(v.imag) for v in buf]
        c = products(x_i, x_q)

        out.write("G %08x %08x\n" % (thresh & MASK32, confirm & MASK32))
        by_start = {s["t_start"]: s for s in symbols}
        results = {}
        for s in symbols:
            if s["symbol"] == 0 and s["ranging"]:
                L = s["L"]
                mine = search(c, s["t_start"] + start_offset, L, thresh, confirm)
                theirs = ranging_search(x_i, x_q, s["t_start"], L, thresh, start_offset, confirm)
                same = (int(theirs["candidate"]) == mine["candidate"] and int(theirs["detected"]) == mine["detected"]
                        and theirs["tau_hat"] == mine["tau"] and theirs["lm"] == mine["lm"]
                        and theirs["phi_p"] == mine["phi"])
                checks.check(same, "model.corr.ranging_search disagrees on frame %d: %s against %s" % (
                    s["frame"], {k: theirs[k] for k in ("candidate", "detected", "tau_hat", "lm", "phi_p")}, mine))
                results[s["frame"]] = (s, mine)
                print("frame %d L %d: candidate %d detected %d tau %d lm %d phi %d" % (
                    s["frame"], L, mine["candidate"], mine["detected"], mine["tau"], mine["lm"], mine["phi"]))

        # window shift checks at the first read of symbol 0 and the last read of symbol 7
        checkpoints = {}
        for frame, (s0, result) in results.items():
            s7 = [s for s in symbols if s["frame"] == frame and s["symbol"] == 7][0]
            for nin in (s0["t_start"] + 3072 + start_offset, s7["t_start"] + 3072 + 2047 + start_offset):
                checkpoints[nin] = (result["candidate"], frame, result["tau"] & 0x3FF)
            out.write("R %d %d %d %d %d %d %d %d\n" % (frame, s0["ranging_owner"], result["detected"],
                                                       result["candidate"], result["tau"] & 0x3FF,
                                                       result["lm"] & 0xFFFF, result["phi"] & 0xFFFFFF,
                                                       result["last_sample"]))

        current = None
        last = count if cut is None else cut
        for nin in range(last):
            n = nin - start_offset
            symbol = by_start.get(n)
            if symbol is not None:
                current = symbol
            if nin in checkpoints:
                out.write("C %d %d %d\n" % checkpoints[nin])
            out.write("S %d %d %03x %03x %d %019x\n" % (3 if rng.random() < 0.95 else 4 + rng.randrange(3), nin,
                                                       x_i[nin] & 0xFFF, x_q[nin] & 0xFFF,
                                                       int(symbol is not None and symbol["symbol"] == 0),
                                                       tag_word(current) if current else 0))
        return results

    # detection at L = 128, data frame, candidate without confirmation at L = 512,
    # noise only at L = 256, detection at L = 512 with a negative offset
    results = stream(1200, [(0, 7, 8, 20, 0.23, 300, 0), (1, None, 0, 0, 0, 0, 0), (2, 9, 1, 100, 0.1, 400, 250),
                            (1, 11, 0, 0, 0, 0, 0), (2, 13, 8, -50, -0.41, 300, 0)], THRESH, CONFIRM, 30)
    outcomes = [(r["candidate"], r["detected"]) for _, r in sorted(results.values(), key=lambda v: v[0]["frame"])]
    checks.check(outcomes == [(1, 1), (1, 0), (0, 0), (1, 1)], "stream 1 outcomes %s" % outcomes)
    out.write("N 2 2\n")

    # START_OFFSET of 20, so the first search reaches products from before enable,
    # and thresholds raised to miss
    results = stream(20, [(0, 5, 8, -60, 0.3, 300, 0), (0, 6, 8, 0, 0.05, 300, 0)], 600, 600, 30)
    checks.check(all(r["candidate"] == 0 for _, r in results.values()), "stream 2 found a candidate")
    out.write("N 0 2\n")

    # reset in the middle of the captures, then a stream from its first sample
    stream(500, [(0, 7, 8, 10, 0.1, 300, 0)], THRESH, CONFIRM, 30, cut=500 + 9000)
    out.write("Z 3\n")
    results = stream(500, [(0, 8, 8, 63, -0.2, 300, 0)], THRESH, CONFIRM, 30)
    checks.check(all(r["detected"] == 1 for _, r in results.values()), "stream after the reset missed")
    out.write("N 1 0\n")

    out.write("E\n")
    out.close()
    return checks.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
