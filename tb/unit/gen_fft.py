import math
import os
import random
import sys

import numpy as np

from spec_math import Checks, pack_tag

from model.fft import fft2048

SEED = 3
N = 2048
TOLERANCE = 40
RMS_LIMIT = 3.5


def direct_dft(x_i, x_q):
    """DFT from its definition, divided by 32, in blocks of 256 bins."""
    x = np.asarray(x_i, dtype=float) + 1j * np.asarray(x_q, dtype=float)
    n = np.arange(N)
    out = np.empty(N, dtype=complex)
    for first in range(0, N, 256):
        k = np.arange(first, first + 256)[:, None]
        out[first:first + 256] = np.exp(-2j * np.pi * ((k * n) % N) / N) @ x
    return out / 32


def clip12(v):
    return max(-2048, min(2047, int(round(v))))


def symbol_values(rng, kind):
    if kind == "random":
        return [rng.randrange(-2048, 2048) for _ in range(N)], [rng.randrange(-2048, 2048) for _ in range(N)]
    if kind == "small":
        return [rng.randrange(-5, 6) for _ in range(N)], [rng.randrange(-5, 6) for _ in range(N)]
    if kind == "tone":
        return ([clip12(2047 * math.cos(2 * math.pi * 37 * n / N)) for n in range(N)],
                [clip12(2047 * math.sin(2 * math.pi * 37 * n / N)) for n in range(N)])
    if kind == "four_tones":
        bins = (-1000, -3, 200, 1023)
        re = [sum(500 * math.cos(2 * math.pi * b * n / N) for b in bins) for n in range(N)]
        im = [sum(500 * math.sin(2 * math.pi * b * n / N) for b in bins) for n in range(N)]
        return [clip12(v) for v in re], [clip12(v) for v in im]
    if kind == "dc":
        return [2047] * N, [-2048] * N
    if kind == "impulse":
        return [2047] + [0] * (N - 1), [-2048] + [0] * (N - 1)
    if kind == "alternating":
        return [2047 if n % 2 else -2047 for n in range(N)], [0] * N
    if kind == "square":
        return ([2047 if (n // 64) % 2 else -2048 for n in range(N)],
                [2047 if (n // 32) % 2 else -2048 for n in range(N)])
    raise ValueError(kind)


def main(folder):
    rng = random.Random(SEED)
    checks = Checks("gen_fft")
    os.makedirs(folder, exist_ok=True)

    # kind, spacing (regular 4 or irregular), gap in clocks, reset before
    plan = [("random", "regular", 512, 0), ("tone", "regular", 1024, 0), ("dc", "irregular", 2048, 0),
            ("impulse", "regular", 512, 0), ("four_tones", "irregular", 700, 0),
            ("square", "regular", 512, 0), ("alternating", "regular", 4, 0),
            ("small", "irregular", 512, 0), ("random", "regular", 2048, 0),
            ("random", "regular", 512, 1), ("tone", "regular", 512, 0), ("square", "irregular", 1024, 0),
            ("random", "regular", 512, 0), ("four_tones", "regular", 4, 0), ("random", "irregular", 300, 0),
            ("tone", "regular", 4, 0), ("random", "regular", 4, 0), ("impulse", "irregular", 4, 0),
            ("square", "regular", 4, 0), ("random", "regular", 4, 0), ("dc", "regular", 512, 0)]

    # Symbols with w_cut on their samples from the first to the last listed.
    # The window buffer marks a cut read up to its end, and the pulse inside
    # symbol 18 stands for any marked sample.
    cuts = {13: (1, 2047), 15: (1000, 2047), 16: (2047, 2047), 18: (700, 900)}

    stim = open(os.path.join(folder, "stimulus.txt"), "w")
    expect = open(os.path.join(folder, "expected.txt"), "w")
    for number, (kind, spacing, gap, reset) in enumerate(plan):
        if reset:
            # part of a symbol, then the reset, then a symbol in the releasing clock
            cut_i, cut_q = symbol_values(rng, "random")
            stim.write("T %d %019x\n" % (999, pack_tag(frame=999)))
            for n in range(rng.randrange(100, 2000)):
                stim.write("D %d %d 0 %03x %03x\n" % (512 if n == 0 else 3, int(n == 0), cut_i[n] & 0xFFF,
                                                     cut_q[n] & 0xFFF))
            stim.write("Z %d %d\n" % (3, number))
            gap = 0

        x_i, x_q = symbol_values(rng, kind)
        tag = pack_tag(frame=0x1000 + number, symbol=number % 8, lcode=number % 3, page_valid=1,
                       t_start=rng.getrandbits(32), win_shift=rng.randrange(1024))
        out_i, out_q = fft2048(x_i, x_q)
        out_i = [int(v) for v in out_i]
        out_q = [int(v) for v in out_q]
        checks.check(all(-131072 <= v < 131072 for v in out_i + out_q), "model output exceeds 18 bits")

        if kind != "square":
            exact = direct_dft(x_i, x_q)
            error = np.concatenate([np.array(out_i) - exact.real, np.array(out_q) - exact.imag])
            worst = float(np.max(np.abs(error)))
            rms = float(np.sqrt(np.mean(error ** 2)))
            checks.check(worst <= TOLERANCE and rms <= RMS_LIMIT,
                         "symbol %d (%s): model against direct DFT / 32 worst %.1f, rms %.2f" % (
                             number, kind, worst, rms))
        if kind == "tone":
            peak = max(range(N), key=lambda k: out_i[k] ** 2 + out_q[k] ** 2)
            checks.check(peak == 37 and abs(out_i[37] - 2047 * N / 32) < 200, "tone peak at bin %d" % peak)
        if kind == "alternating":
            checks.check(abs(out_i[1024] + 2047 * 64) < 100, "alternating symbol bin 1024 %d" % out_i[1024])

        stim.write("T %d %019x\n" % (number, tag))
        first_cut, last_cut = cuts.get(number, (N, N))
        for n in range(N):
            if n == 0:
                idle = gap - 1 if gap else 0
            elif spacing == "irregular":
                idle = 3 + rng.randrange(6)
            else:
                idle = 3
            stim.write("D %d %d %d %03x %03x\n" % (idle, int(n == 0), int(first_cut <= n <= last_cut),
                                                  x_i[n] & 0xFFF, x_q[n] & 0xFFF))

        # a cut symbol is never output, and the symbols around it are
        if number in cuts:
            expect.write("X %d %019x\n" % (number, tag))
            continue
        expect.write("O %d %019x\n" % (number, tag))
        for k in range(N):
            expect.write("%05x %05x\n" % (out_i[k] & 0x3FFFF, out_q[k] & 0x3FFFF))

    # flush, one symbol of zeros without w_first
    stim.write("T %d %019x\n" % (len(plan), 0))
    for n in range(N):
        stim.write("D %d 0 0 000 000\n" % (511 if n == 0 else 3))
    stim.write("E\n")
    expect.write("E\n")
    stim.close()
    expect.close()
    print("fft vectors: %d symbols, %d of them cut" % (len(plan), len(cuts)))
    return checks.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
