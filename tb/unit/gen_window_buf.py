import os
import random
import sys

from spec_math import B, MASK32, N, Checks, symbol_schedule, tag_word

from model.window import window_start, read_complete

SEED = 31
READ_DELAY = 3072
DEPTH = 4096


class Buffer:
    """Buffer contents as written, and a read that a restart cut."""

    def __init__(self):
        self.memory = [None] * DEPTH
        self.cut_address = None
        self.cut_left = 0


def stream(out, rng, checks, buffer, count, start_offset, prefix_at, latch, shifts, cut=None, cut_read=None,
           disable=None):
    """One enabled stream. shifts maps a ranging frame to its tau_hat or None.

    cut_read (q, j) ends the stream inside the read of its symbol q, after j of
    the read's samples, and the next stream restarts without a reset after
    disable idle clocks.
    """
    symbols = symbol_schedule(count, start_offset, prefix_at, latch)
    by_start = {s["t_start"]: s for s in symbols}
    last = count if cut is None else cut

    # a stream ends between two reads unless a restart cuts one
    if cut_read is None:
        for s in symbols:
            first = s["t_start"] + READ_DELAY + start_offset
            if first < last < first + N:
                last = first + N
    else:
        q, j = cut_read
        last = symbols[q]["t_start"] + READ_DELAY + start_offset + j
    out.write("G %d\n" % start_offset)

    # correlator window shift, updated before the read of the frame's symbol 0
    updates = {}
    for s in symbols:
        if s["symbol"] == 0 and s["ranging"]:
            updates[s["t_start"] + 3000] = (s["frame"], shifts.get(s["frame"]))

    # expected windows, from W_s = T_s + L - B (+ tau_hat in a ranging frame with a candidate)
    cut_address = None
    for number, s in enumerate(symbols):
        shift = shifts.get(s["frame"]) if s["ranging"] else None
        start = s["t_start"] + s["L"] - B + (shift or 0)
        checks.check(start == window_start(s["t_start"], s["L"], shift), "model.window.window_start differs")
        complete = s["t_start"] + READ_DELAY + N - 1 + start_offset < last
        checks.check(complete == read_complete(s["t_start"], start_offset, last),
                     "model.window.read_complete differs")
        whole = N
        if cut_read is not None and number == cut_read[0]:
            whole = cut_read[1]
            cut_address = (start + whole) % DEPTH
        if complete or whole < N:
            out.write("W %d %d %019x %d\n" % (start + start_offset, s["t_start"] + READ_DELAY + start_offset,
                                              tag_word(s, shift or 0), whole))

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
        if nin == 0 and disable:
            gap = disable
        value = rng.getrandbits(12) << 12
        value |= rng.getrandbits(12)
        address = n % DEPTH

        # The cut read goes on with the new stream's samples. Each read takes
        # place in the clock after its sample is written, so it can return it.
        buffer.memory[address] = value
        if buffer.cut_left:
            checks.check(buffer.memory[buffer.cut_address] is not None,
                         "cut read of address %d, never written" % buffer.cut_address)
            out.write("Q %06x\n" % (buffer.memory[buffer.cut_address] or 0))
            buffer.cut_address = (buffer.cut_address + 1) % DEPTH
            buffer.cut_left -= 1

        out.write("S %d %d %03x %03x %d %019x\n" % (gap, nin, value >> 12, value & 0xFFF,
                                                   int(symbol is not None), tag_word(current) if current else 0))

    # the next stream's inputs go on with the cut read
    if cut_address is not None:
        buffer.cut_address = cut_address
        buffer.cut_left = N - cut_read[1]
    return symbols


def main(folder):
    rng = random.Random(SEED)
    checks = Checks("gen_window_buf")
    os.makedirs(folder, exist_ok=True)
    out = open(os.path.join(folder, "stimulus.txt"), "w")
    buffer = Buffer()

    # ranging frames with the extreme shifts, one without a candidate, prefix changes
    latch = lambda f: (1, int(f in (0, 1, 3, 5)), 9)
    prefix = lambda nin: 0 if nin < 18000 else 2 if nin < 38000 else 1
    shifts = {0: -64, 1: 447, 3: None, 5: 190}
    symbols = stream(out, rng, checks, buffer, 700 + 17408 + 20480 * 2 + 18432 * 2 + 5000, 700, prefix, latch,
                     shifts)
    checks.check(sum(1 for s in symbols if s["symbol"] == 0) >= 6, "too few frames")

    # reset in mid-stream between two reads, then a new stream from its first sample
    out.write("Z 3\n")
    stream(out, rng, checks, buffer, 40000, 64, lambda nin: 0, lambda f: (1, 1, 3), {0: 63, 1: -1}, cut=9600)
    out.write("Z 4\n")
    stream(out, rng, checks, buffer, 17408 + 5200, 0, lambda nin: 0, lambda f: (1, 1, 3), {0: 0, 1: 63})

    # Restarts inside a read with no reset between, as after a disable and
    # re-enable. The first cut read trails the next stream's writes by 100
    # samples, so most of what it reads on is that stream's own input.
    out.write("Z 3\n")
    stream(out, rng, checks, buffer, 12000, 300, lambda nin: 1, lambda f: (1, 0, 0), {}, cut_read=(2, 1000))
    offset = -(buffer.cut_address + 100) % DEPTH
    stream(out, rng, checks, buffer, 12000, offset, lambda nin: 2, lambda f: (1, 1, 3), {0: -40},
           cut_read=(1, N - 1), disable=40)
    stream(out, rng, checks, buffer, 12000, 0, lambda nin: 0, lambda f: (1, 1, 3), {0: 200}, cut_read=(2, 1),
           disable=40)
    symbols = stream(out, rng, checks, buffer, 17408 + 3000, 64, lambda nin: 0, lambda f: (1, 1, 3),
                     {0: 63, 1: None}, disable=40)
    checks.check(len(symbols) >= 8, "too few symbols after the last restart")

    out.write("E\n")
    out.close()
    return checks.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
