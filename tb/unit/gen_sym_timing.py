import os
import random
import sys

from spec_math import MASK32, Checks, symbol_schedule, tag_word

from model.timing import symbol_tags, pack_tag as model_pack_tag

SEED = 29


class Writer:
    def __init__(self, folder, rng):
        self.stim = open(os.path.join(folder, "stimulus.txt"), "w")
        self.expect = open(os.path.join(folder, "expected.txt"), "w")
        self.rng = rng
        self.underruns = 0
        self.segment = 0

    def idle(self, count):
        # samples presented with the lane disabled, which must be ignored
        for _ in range(count):
            self.stim.write("S %d %03x %03x 0 0 0\n" % (self.rng.randrange(2), self.rng.getrandbits(12),
                                                        self.rng.getrandbits(12)))

    def segment_run(self, count, start_offset, prefix_changes, latch, underrun_rate, checks, cut=None):
        """One enabled stream of count samples, or cut samples before a reset."""
        self.segment += 1
        self.expect.write("G %d\n" % self.segment)
        frames = {}
        for frame in range(12):
            ok, ranging, owner = latch(frame)
            self.stim.write("P %d %d %d %d\n" % (frame, ok, ranging, owner))

        def prefix_at(nin):
            code = 0
            for at, value in prefix_changes:
                if nin >= at:
                    code = value
            return code

        symbols = symbol_schedule(count, start_offset, prefix_at, latch)
        starts = {s["t_start"]: s for s in symbols}

        # second opinion from the model's tag list
        theirs = symbol_tags(count, start_offset, prefix_at, lambda f: latch(f))
        checks.check(len(theirs) == len(symbols) and all(
            model_pack_tag(t) == tag_word(s) for t, s in zip(theirs, symbols)),
            "model.timing.symbol_tags disagrees in segment %d" % self.segment)

        current = None
        last = count if cut is None else cut
        for nin in range(last):
            n = nin - start_offset
            valid = int(self.rng.random() >= underrun_rate)
            if 5000 <= nin < 5005:
                valid = 0
            x_i, x_q = self.rng.getrandbits(12), self.rng.getrandbits(12)
            self.stim.write("S %d %03x %03x 1 %d %d\n" % (valid, x_i, x_q, prefix_at(nin), start_offset))
            if not valid:
                self.underruns += 1
                x_i = x_q = 0
            symbol = starts.get(n)
            if symbol is not None:
                current = symbol
                if symbol["symbol"] == 0:
                    self.expect.write("L %d\n" % symbol["frame"])
            self.expect.write("A %d %d %d %d %03x %03x %d %019x\n" % (
                nin, n & MASK32, int(symbol is not None), int(symbol is not None and symbol["symbol"] == 0),
                x_i, x_q, int(current is not None), tag_word(current) if current else 0))
        return symbols


def main(folder):
    rng = random.Random(SEED)
    checks = Checks("gen_sym_timing")
    os.makedirs(folder, exist_ok=True)
    w = Writer(folder, rng)

    # a stream with START_OFFSET, prefix changes away from frame starts and underruns
    w.idle(20)
    latch_a = lambda f: (int(f != 1), int(f == 2), 0x5A if f == 2 else 0x11)
    symbols = w.segment_run(3000 + 2 * 17408 + 6000, 3000, [(0, 0), (3000 + 9000, 2), (3000 + 17408 + 8000, 1)],
                            latch_a, 0.01, checks)
    checks.check([s["L"] for s in symbols[::8]] == [128, 512, 256], "segment A prefixes")

    # counter checks stall the port, so a disabled sample is left on it first
    w.idle(4)
    w.stim.write("C %d\n" % w.underruns)

    # a sample taken with enable low stops the lane, and enabling restarts it
    w.idle(30)
    w.stim.write("C %d\n" % w.underruns)
    w.stim.write("K\n")
    w.underruns = 0
    w.segment_run(20480 + 3000, 0, [(0, 2)], lambda f: (1, 0, 0), 0.002, checks)
    w.idle(4)
    w.stim.write("C %d\n" % w.underruns)

    # reset in mid-stream, and a sample presented in the first clock after it
    w.idle(5)
    w.segment_run(30000, 100, [(0, 1)], lambda f: (1, 1, 7), 0.0, checks, cut=6000)
    w.stim.write("Z 3\n")
    w.underruns = 0
    w.segment_run(2304 * 9 + 200, 100, [(0, 1)], lambda f: (int(f % 2 == 0), 1, 7), 0.003, checks)
    w.idle(4)
    w.stim.write("C %d\n" % w.underruns)

    w.stim.write("E\n")
    w.expect.write("E\n")
    w.stim.close()
    w.expect.close()
    return checks.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
