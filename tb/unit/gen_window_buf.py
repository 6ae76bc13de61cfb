import os
import random
import sys

from spec_math import B, MASK32, N, Checks, symbol_schedule, tag_word

from model.window import window_start, read_complete

SEED = 31
READ_DELAY = 3072


def stream(out, rng, checks, count, start_offset, prefix_at, latch, shifts, cut=None):
    """One enabled stream. shifts maps a ranging frame to its tau_hat or None."""
    symbols = symbol_schedule(count, start_offset, prefix_at, latch)
    by_start = {s["t_start"]: s for s in symbols}
    last = count if cut is None else cut

    # a stream ends between two reads, since the buffer cannot know it ends
    for s in symbols:
        first = s["t_start"] + READ_DELAY + start_offset
        if first < last < first + N:
            last = first + N
    out.write("G %d\n" % start_offset)

    # correlator window shift, updated before the read of the frame's symbol 0
    updates = {}
    for s in symbols:
        if s["symbol"] == 0 and s["ranging"]:
            updates[s["t_start"] + 3000] = (s["frame"], shifts.get(s["frame"]))

    # expected windows, from W_s = T_s + L - B (+ tau_hat in a ranging frame with a candidate)
    for s in symbols:
        shift = shifts.get(s["frame"]) if s["ranging"] else None
        start = s["t_start"] + s["L"] - B + (shift or 0)
        checks.check(start == window_start(s["t_start"], s["L"], shift), "model.window.window_start differs")
        complete = s["t_start"] + READ_DELAY + N - 1 + start_offset < last
        checks.check(complete == read_complete(s["t_start"], start_offset, last),
                     "model.window.read_complete differs")
        if complete:
            out.write("W %d %d %019x\n" % (start + start_offset, s["t_start"] + READ_DELAY + start_offset,
                                           tag_word(s, shift or 0)))

    current = None
    for nin in range(last):
        n = nin - start_offset
        if n in updates:
            frame, shift = updates[n]
            if shift is None:
                out.write("V 0 %d 0\n" % frame)
            else:
                out.write("V 1 %d %d\n" % (frame, shift & 0x3FF))
        symbol = by_start.get(n)
        if symbol is not None:
            current = symbol
        gap = 3 if rng.random() < 0.9 else 3 + rng.randrange(4)
        out.write("S %d %d %03x %03x %d %019x\n" % (gap, nin, rng.getrandbits(12), rng.getrandbits(12),
                                                   int(symbol is not None), tag_word(current) if current else 0))
    return symbols


def main(folder):
    rng = random.Random(SEED)
    checks = Checks("gen_window_buf")
    os.makedirs(folder, exist_ok=True)
    out = open(os.path.join(folder, "stimulus.txt"), "w")

    # ranging frames with the extreme shifts, one without a candidate, prefix changes
    latch = lambda f: (1, int(f in (0, 1, 3, 5)), 9)
    prefix = lambda nin: 0 if nin < 18000 else 2 if nin < 38000 else 1
    shifts = {0: -64, 1: 447, 3: None, 5: 190}
    symbols = stream(out, rng, checks, 700 + 17408 + 20480 * 2 + 18432 * 2 + 5000, 700, prefix, latch, shifts)
    checks.check(sum(1 for s in symbols if s["symbol"] == 0) >= 6, "too few frames")

    # reset in mid-stream between two reads, then a new stream from its first sample
    out.write("Z 3\n")
    stream(out, rng, checks, 40000, 64, lambda nin: 0, lambda f: (1, 1, 3), {0: 63, 1: -1}, cut=9600)
    out.write("Z 4\n")
    stream(out, rng, checks, 17408 + 5200, 0, lambda nin: 0, lambda f: (1, 1, 3), {0: 0, 1: 63})

    out.write("E\n")
    out.close()
    return checks.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
