import os
import random
import sys

from spec_math import (MASK32, Checks, minislot, pack_tag, phase_index, pilot_sign, scan, subcarrier,
                       table_cosine, table_sine)
from model.fixed import rnd, sat

from model.pilots import PilotEstimator

SEED = 17
SPACING = {0: 8, 1: 64, 2: 512, 3: 512}


def conj_product(a, b):
    return rnd(a[0] * b[0] + a[1] * b[1], 8), rnd(a[1] * b[0] - a[0] * b[1], 8)


class Estimator:
    """Pilot sums and commit requests, symbol by symbol."""

    def __init__(self):
        self.previous = None
        self.lcode_prev = None
        self.number_prev = None
        self.started = True

    def lane_start(self):
        self.started = True

    def symbol(self, bins, tag):
        # L_prev is the code of the symbol out just before when that symbol is
        # numbered one lower, across the frame wrap too, and the own code
        # otherwise. Steps need the same order, and the first symbol 0 after the
        # lane starts takes none, because it may be left over from the earlier stream.
        number = (tag["frame"] * 8 + tag["symbol"]) % (1 << 19)
        first = tag["symbol"] == 0 and self.started
        if tag["symbol"] == 0:
            self.started = False
        follows = self.number_prev == (number - 1) % (1 << 19)
        lprev = self.lcode_prev if follows else tag["lcode"]
        previous = self.previous if follows and not first else None
        current = {}
        sums = {}
        requests = []
        for b in range(0, 2048, 8):
            rot_i, rot_q, eligible, owner, last, km, stage, dalpha = bins[b]
            p = (pilot_sign(b) * rot_i, pilot_sign(b) * rot_q)
            current[b] = (owner if eligible else None, p, km)
            if eligible:
                z = sums.setdefault(owner, [0, 0, 0, 0, 0, 0])
                if previous and previous[b][0] == owner:
                    _, p_prev, km_prev = previous[b]
                    u = conj_product(p, p_prev)
                    idx = phase_index((subcarrier(b) - km_prev) * dalpha)
                    c, s = table_cosine(idx), table_sine(idx)
                    v = (sat(rnd(u[0] * c - u[1] * s, 15), 32), sat(rnd(u[1] * c + u[0] * s, 15), 32))
                    z[0], z[1] = sat(z[0] + v[0], 40), sat(z[1] + v[1], 40)
                    z[4] += 1
                d = SPACING[stage]
                partner = b - d
                if partner >= 0 and not (b >= 1024 > partner) and current[partner][0] == owner:
                    w = conj_product(p, current[partner][1])
                    z[2], z[3] = sat(z[2] + w[0], 40), sat(z[3] + w[1], 40)
                    z[5] += 1
            if last and b % 16 == 8:
                z = sums.pop(owner, None)
                if eligible:
                    requests.append((b, owner, z, stage, km, lprev))
        self.previous = current
        self.lcode_prev = tag["lcode"]
        self.number_prev = number
        return requests


class Tag:
    def __init__(self, fields):
        self.__dict__.update(fields)


def grants(spans):
    page = [(0, 0)] * 128
    for owner, first, last in spans:
        for j in range(first, last + 1):
            page[j] = (1, owner)
    return page


def main(folder):
    rng = random.Random(SEED)
    checks = Checks("gen_pilot_est")
    os.makedirs(folder, exist_ok=True)
    stim = open(os.path.join(folder, "stimulus.txt"), "w")
    expect = open(os.path.join(folder, "expected.txt"), "w")

    pages = {
        "groups": grants([(5, 60, 70), (9, 120, 127), (9, 0, 5), (44, 10, 11), (44, 20, 21), (44, 90, 91),
                          (33, 80, 83), (200, 40, 40), (17, 30, 33), (18, 34, 39)]),
        "moved": grants([(5, 50, 70), (9, 124, 127), (9, 0, 9), (44, 10, 11), (44, 90, 93), (33, 80, 83),
                         (200, 41, 41), (18, 30, 39)]),
        "full": grants([(100, 0, 127)]),
        "wide": grants([(100, 0, 63), (101, 64, 127)]),
    }

    # 64 modems open at once, each with one minislot in either half of the
    # processing order
    nested = [(0, 0)] * 128
    for q in range(128):
        nested[(q + 64) % 128] = (1, 150 + min(q, 127 - q))
    pages["nested"] = nested
    pages = {name: scan(page) for name, page in pages.items()}

    # modem state as the rotator passes it on
    ranged = {m: 1 for m in range(256)}
    ranged[33] = 0
    stage = {m: rng.randrange(3) for m in range(256)}
    stage[100] = 0
    dalpha = {m: rng.getrandbits(32) for m in range(256)}

    # page, frame kind, values, idle clocks before, reset before
    plan = [("groups", "data", "random", 600, 0), ("groups", "data", "random", 512, 0),
            ("moved", "data", "random", 512, 0), ("moved", "data", "tone", 1024, 0),
            ("full", "data", "random", 512, 0), ("full", "data", "full_scale", 2048, 0),
            ("full", "data", "random", 512, 0), ("wide", "data", "random", 512, 0),
            ("groups", "invalid", "random", 512, 0), ("groups", "data", "random", 512, 0),
            ("groups", "ranging", "random", 512, 0), ("nested", "data", "random", 512, 0),
            ("nested", "data", "random", 700, 0), ("nested", "data", "random", 512, 0),
            ("wide", "data", "random", 512, 0), ("wide", "data", "random", 512, 1),
            ("groups", "data", "full_scale", 512, 0), ("full", "data", "random", 512, 0),
            ("groups", "data", "random", 512, 0), ("groups", "data", "random", 512, 0),
            ("groups", "data", "random", 512, 0), ("groups", "data", "random", 512, 0),
            ("groups", "data", "random", 512, 0), ("nested", "data", "random", 512, 0),
            ("nested", "data", "random", 512, 0), ("nested", "data", "random", 512, 0),
            ("groups", "data", "random", 512, 0), ("moved", "data", "random", 512, 0),
            ("groups", "data", "random", 512, 0), ("groups", "data", "random", 512, 0)]

    # Symbol 18 is the first symbol 0 after the reset. Lane starts follow, in the
    # middle of symbol 20, which is left over from the earlier stream and still
    # pairs, and before symbols 23 and 27, left-over symbols 0 that take the
    # place of the first one. Symbols 21, 24 and 28 are the new streams' frame 0,
    # symbol 0 and never pair. Symbol 21 follows 20 in number across the wrap,
    # and 27 follows 26, so both keep their predecessor's L_prev.
    starts = {20: 700, 23: 0, 27: 0}
    frame_jumps = {18: (0xFFFF, 0), 19: (0xFFFF, 6), 23: (5, 0), 24: (0, 0), 26: (9, 7), 28: (0, 0)}

    # These symbols take L_prev from their predecessor only when it is one lower
    # in number, not whenever one is stored. The check fails when a symbol's
    # code equals its predecessor's, because L_prev could then come from either.
    lprev_source = {11: "own", 19: "own", 21: "previous", 24: "own", 26: "own", 27: "previous", 28: "own"}
    lcode_before = None

    mine, theirs = Estimator(), PilotEstimator()
    frame, symbol = 0, 0
    for number, (name, kind, values, gap, reset) in enumerate(plan):
        # state changes between symbols
        if number in (2, 5, 9):
            for m in rng.sample(range(256), 60):
                stage[m] = rng.randrange(4)
                dalpha[m] = rng.getrandbits(32)
        if number == 11:
            ranged[33] = 1

        # the 16-bit frame number wraps to frame 0 symbol 0 in mid-stream
        if number == 11:
            frame, symbol = 0xFFFF, 7
        if number in frame_jumps:
            frame, symbol = frame_jumps[number]
        if number in (5, 6):
            stage[100] = number - 4

        if reset:
            # part of a symbol, then the reset, after which no previous pilots are used
            stim.write("T %d %019x\n" % (number + 1000, pack_tag(frame=0x4444, symbol=3)))
            for b in range(rng.randrange(200, 1800)):
                stim.write("B %d %d 00000 00000 0 0 0 000 0 00000000\n" % (3, b))
            stim.write("Z 3 %d\n" % (number + 1000))
            mine, theirs = Estimator(), PilotEstimator()
            lcode_before = None
            gap = 0

        tag = {"frame": frame, "symbol": symbol, "lcode": rng.randrange(3), "page_valid": int(kind != "invalid"),
               "ranging": int(kind == "ranging"), "ranging_owner": 0, "t_start": rng.getrandbits(32),
               "win_shift": 0}
        packed = pack_tag(**tag)
        entries = pages[name]

        bins = []
        for b in range(2048):
            owned, owner, last, km = entries[minislot(b)] if kind != "invalid" else (0, 0, 0, 0)
            if values == "full_scale":
                x = (rng.choice([131071, -131072]), rng.choice([131071, -131072]))
            elif values == "tone":
                x = (rng.randrange(20000, 21000), rng.randrange(-500, 500))
            else:
                x = (rng.randrange(-131072, 131072), rng.randrange(-131072, 131072))
            data = owned and kind == "data"
            bins.append((x[0], x[1], int(data and ranged[owner] == 1), owner, last, km & 0x7FF,
                         stage[owner] if data else 0, dalpha[owner] if data else 0))

        # the rotator passes k_m as 11 bits, the estimator works with it signed
        signed_bins = [bn[:5] + (bn[5] - 2048 if bn[5] >= 1024 else bn[5],) + bn[6:] for bn in bins]
        if starts.get(number) == 0:
            mine.lane_start()
            theirs.lane_start()
        requests = mine.symbol(signed_bins, tag)
        info = [{"eligible": bn[2], "owner": bn[3], "last": bn[4], "km": bn[5], "stage": bn[6],
                 "dalpha": bn[7]} for bn in signed_bins]
        model_requests = theirs.symbol([bn[0] for bn in bins], [bn[1] for bn in bins], info, Tag(tag))
        same = len(requests) == len(model_requests) and all(
            (r[1], r[2][0], r[2][1], r[2][2], r[2][3], r[2][4], r[2][5], r[3], r[4], r[5])
            == (q["modem"], q["zstep_i"], q["zstep_q"], q["zslope_i"], q["zslope_q"], q["nstep"], q["nslope"],
                q["stage"], q["km"], q["lprev"])
            for r, q in zip(requests, model_requests))
        if starts.get(number, 0) > 0:
            mine.lane_start()
            theirs.lane_start()
        checks.check(same, "model.pilots disagrees with the spec formulas in symbol %d (frame %d symbol %d)"
                     % (number, tag["frame"], tag["symbol"]))
        if number == 0:
            checks.check(all(r[2][4] == 0 for r in requests), "first symbol has step products")
        if number == 2:
            steps = {r[1]: r[2][4] for r in requests}
            checks.check(steps.get(5, 0) > 0 and steps.get(18, 0) > 0, "moved grants lost their step products")
        if number in (12, 13):
            checks.check(len(requests) == 64 and all(r[2][4] > 0 for r in requests),
                         "symbol %d at the frame number wrap has no step products" % number)
        if number in (18, 19, 21, 23, 24, 26, 27, 28):
            checks.check(len(requests) > 0 and all(r[2][4] == 0 for r in requests),
                         "symbol %d has step products" % number)
        if number in (20, 22, 25, 29):
            checks.check(len(requests) > 0 and all(r[2][4] > 0 for r in requests),
                         "symbol %d has no step products" % number)
        if number in lprev_source:
            code = tag["lcode"] if lprev_source[number] == "own" else lcode_before
            checks.check(tag["lcode"] != lcode_before and len(requests) > 0 and all(r[5] == code for r in requests),
                         "symbol %d (frame %d symbol %d): L_prev %s, code %d after %s, expected the %s code" % (
                             number, tag["frame"], tag["symbol"], sorted({r[5] for r in requests}), tag["lcode"],
                             lcode_before, lprev_source[number]))
        lcode_before = tag["lcode"]

        stim.write("T %d %019x\n" % (number, packed))
        if starts.get(number) == 0:
            stim.write("S\n")
        for b, bn in enumerate(bins):
            if b > 0 and starts.get(number) == b:
                stim.write("S\n")
            idle = max(gap - 1, 0) if b == 0 else 3 + (rng.randrange(3) if rng.random() < 0.2 else 0)
            stim.write("B %d %d %05x %05x %d %d %d %03x %d %08x\n" % (idle, b, bn[0] & 0x3FFFF, bn[1] & 0x3FFFF,
                                                                   bn[2], bn[3], bn[4], bn[5], bn[6], bn[7]))
        stim.write("D\n")
        for closing, owner, z, request_stage, km, lprev in requests:
            expect.write("C %d %d %d %010x %010x %010x %010x %d %d %d %03x %d %019x\n" % (
                number, closing, owner, z[0] & (2 ** 40 - 1), z[1] & (2 ** 40 - 1), z[2] & (2 ** 40 - 1),
                z[3] & (2 ** 40 - 1), z[4], z[5], request_stage, km & 0x7FF, lprev, packed))
        if symbol == 7:
            expect.write("L %d %d\n" % (number, frame % 8))

        symbol += 1
        if symbol == 8:
            symbol = 0
            frame = (frame + 1) & 0xFFFF

    stim.write("E\n")
    expect.write("E\n")
    stim.close()
    expect.close()
    return checks.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
