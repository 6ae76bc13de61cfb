import argparse
import os
import random

import numpy as np

from model.cordic import cordic_vec
from model.fft import N, fft2048


def cordic_vectors(path, count, seed):
    rng = random.Random(seed)
    edge = [0, 1, -1, 2, -2, 1000, -1000, (1 << 18) - 1, -(1 << 18) + 1, (1 << 19) - 1, -(1 << 19)]
    pairs = [(x, y) for x in edge for y in edge]
    while len(pairs) < count:
        bits = rng.randint(1, 20)
        limit = (1 << (bits - 1)) - 1
        pairs.append((rng.randint(-limit - 1, limit), rng.randint(-limit - 1, limit)))
    with open(path, "w") as f:
        for x, y in pairs:
            f.write("%d %d %d\n" % (x, y, cordic_vec(x, y)))

TAG_BITS = 73


def tone(bin_index, amplitude=2047, phase=0.0):
    n = np.arange(N)
    x = amplitude * np.exp(1j * (2 * np.pi * bin_index * n / N + phase))
    return np.clip(np.round(x.real), -2048, 2047).astype(np.int64), np.clip(np.round(x.imag), -2048, 2047).astype(np.int64)


def square(bin_index):
    n = np.arange(N)
    i = np.where(np.cos(2 * np.pi * bin_index * n / N) >= 0, 2047, -2048)
    q = np.where(np.sin(2 * np.pi * bin_index * n / N) >= 0, 2047, -2048)
    return i.astype(np.int64), q.astype(np.int64)


def symbol_data(kind, rng):
    if kind == "random":
        return rng.integers(-2048, 2048, N), rng.integers(-2048, 2048, N)
    if kind == "small":
        return rng.integers(-40, 41, N), rng.integers(-40, 41, N)
    if kind == "tone":
        return tone(int(rng.integers(0, N)), phase=float(rng.uniform(0, 2 * np.pi)))
    if kind == "tones":
        i = np.zeros(N, dtype=np.int64)
        q = np.zeros(N, dtype=np.int64)
        for _ in range(4):
            ti, tq = tone(int(rng.integers(0, N)), amplitude=500, phase=float(rng.uniform(0, 6.3)))
            i += ti
            q += tq
        return np.clip(i, -2048, 2047), np.clip(q, -2048, 2047)
    if kind == "square":
        return square(int(rng.integers(1, 64)))
    if kind == "extreme":
        return np.full(N, -2048, dtype=np.int64), np.full(N, -2048, dtype=np.int64)
    if kind == "alternate":
        n = np.arange(N)
        return np.where(n % 2 == 0, 2047, -2048).astype(np.int64), np.where(n % 4 < 2, -2048, 2047).astype(np.int64)
    raise ValueError(kind)


def build_stream(plan, rng, gap_choice):
    # plan: list of ("symbol", kind), ("partial", count), ("untagged", kind) or ("flush", count)
    samples = []
    symbols = []
    next_tag = 1
    for item in plan:
        if item[0] in ("symbol", "untagged", "partial"):
            if item[0] == "partial":
                i, q = symbol_data("random", rng)
                i, q = i[:item[1]], q[:item[1]]
            else:
                i, q = symbol_data(item[1], rng)
            first = item[0] != "untagged"
            tag = 0
            if first:
                tag = (int(rng.integers(0, 1 << 62)) << 11 | next_tag) & ((1 << TAG_BITS) - 1)
                next_tag += 1
            if item[0] == "symbol":
                symbols.append({"tag": tag, "i": i, "q": q, "start": len(samples)})
            for n in range(len(i)):
                samples.append([gap_choice(n == 0), int(first and n == 0), int(i[n]), int(q[n]), tag if n == 0 else 0])
        elif item[0] == "flush":
            for n in range(item[1]):
                samples.append([gap_choice(False), 0, 0, 0, 0])
        else:
            raise ValueError(item)

    # A symbol comes out once 2,047 more samples follow it without a w_first out of place.
    expected = []
    for symbol in symbols:
        end = symbol["start"] + N
        follow = samples[end:end + N - 1]
        if len(follow) < N - 1:
            continue
        position = N - 1
        ok = True
        for s in follow:
            position = (position + 1) % N
            if s[1] and position != 0:
                ok = False
                break
        if ok:
            expected.append(symbol)
    return samples, expected


def write_case(folder, name, plan, seed, gap_choice):
    rng = np.random.default_rng(seed)
    samples, expected = build_stream(plan, rng, lambda first: gap_choice(rng, first))
    with open("%s/%s.in" % (folder, name), "w") as f:
        for gap, first, i, q, tag in samples:
            f.write("%d %d %d %d %019x\n" % (gap, first, i, q, tag))
    with open("%s/%s.out" % (folder, name), "w") as f:
        for symbol in expected:
            bins_i, bins_q = fft2048(symbol["i"], symbol["q"])
            for b in range(N):
                f.write("%019x %d %d %d\n" % (symbol["tag"], b, bins_i[b], bins_q[b]))
    return len(expected)


def regular_gap(rng, first):
    # one sample every four clocks, and a prefix-length pause before every symbol
    if first:
        return 3 + 4 * int(rng.choice([128, 256, 512]))
    return 3


def irregular_gap(rng, first):
    if first:
        return int(rng.integers(3, 700))
    return int(rng.choice([3, 3, 3, 4, 5, 9]))


CASES = {
    "regular": (
        [("symbol", "random"), ("symbol", "tone"), ("symbol", "tones"), ("symbol", "small"),
         ("symbol", "random"), ("symbol", "square"), ("flush", N)],
        regular_gap,
    ),
    "irregular": (
        [("symbol", "random"), ("symbol", "extreme"), ("symbol", "alternate"), ("partial", 700),
         ("symbol", "tone"), ("symbol", "square"), ("symbol", "random"), ("untagged", "random"),
         ("symbol", "tones"), ("symbol", "random"), ("partial", 1500), ("flush", 300),
         ("symbol", "random"), ("symbol", "random"), ("flush", N)],
        irregular_gap,
    ),
}


def fft_vectors(folder, seed):
    counts = {}
    for number, (name, (plan, gap_choice)) in enumerate(sorted(CASES.items())):
        counts[name] = write_case(folder, name, plan, seed + number, gap_choice)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=["cordic", "fft"])
    parser.add_argument("out")
    parser.add_argument("--count", type=int, default=2000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    if args.kind == "cordic":
        os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
        cordic_vectors(args.out, args.count, args.seed)
    else:
        os.makedirs(args.out, exist_ok=True)
        for name, count in fft_vectors(args.out, args.seed).items():
            print("%s: %d symbols expected" % (name, count))


if __name__ == "__main__":
    main()
