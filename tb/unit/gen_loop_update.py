import math
import os
import random
import sys

from spec_math import MASK32, Checks, cordic, norm, pack_record, pack_tag, signed, unpack_record
from model.fixed import rnd, sat

from model.loop import loop_update
from model.state import Record

SEED = 13
LANE = 1
RECIP = {0: round(2 ** 26 / 2176), 1: round(2 ** 26 / 2304), 2: round(2 ** 26 / 2560)}
SHIFT = {0: 7, 1: 4, 2: 1}


def update(record, request, g_a, g_f):
    """New record and result words, with D = 8, 64, 512 for stage 0, 1, 2."""
    n_step, n_slope = request["nstep"], request["nslope"]
    phi_slope = cordic(*norm(request["zslope_i"], request["zslope_q"])) if n_slope > 0 else 0
    phi_step = cordic(*norm(request["zstep_i"], request["zstep_q"])) if n_step > 0 else 0
    d_alpha = phi_slope * 1024 // (8 << (3 * request["stage"]))
    d_eps21 = rnd(phi_step * RECIP[request["lprev"]], 16)

    eps21, alpha = record["eps21"], record["alpha"]
    new = dict(record)
    new["eps21"] = sat(eps21 + rnd(d_eps21, g_f), 24) if n_step > 0 else eps21
    new["alpha"] = (alpha + rnd(d_alpha, g_a)) & MASK32 if n_slope > 0 else alpha
    new["dalpha"] = (new["alpha"] - alpha) & MASK32
    elapsed = (request["t_start"] - record["t_ref"]) & MASK32
    new["theta_ref"] = (record["theta_ref"] + eps21 * elapsed - request["km"] * new["dalpha"]) & MASK32
    new["t_ref"] = request["t_start"]

    stage = record["stage"]
    if n_slope == 0 and stage > 0:
        stage -= 1
    elif n_slope >= 16 and abs(phi_slope) < (1 << 18) and stage < 2:
        stage += 1
    elif abs(phi_slope) > (1 << 20) and stage > 0:
        stage -= 1
    new["stage"] = stage

    words = [1 << 28 | LANE << 26 | request["symbol"] << 23 | request["modem"] << 15 | request["frame"] & 0x7FFF,
             new["eps21"] & MASK32, new["alpha"],
             ((phi_step >> 8) & 0xFFFF) << 16 | ((phi_slope >> 8) & 0xFFFF)]
    result = sum(w << (32 * n) for n, w in enumerate(words))
    return new, result, phi_step, phi_slope


class Tag:
    def __init__(self, frame, symbol, t_start):
        self.frame, self.symbol, self.t_start = frame, symbol, t_start


def random_sum(rng):
    choice = rng.random()
    if choice < 0.1:
        return rng.choice([(1 << 39) - 1, -(1 << 39), 0, 1, -1])
    bits = rng.choice([6, 12, 20, 30, 39])
    return rng.randrange(-(1 << bits), 1 << bits)


def main(folder):
    rng = random.Random(SEED)
    checks = Checks("gen_loop_update")
    os.makedirs(folder, exist_ok=True)
    out = open(os.path.join(folder, "stimulus.txt"), "w")

    checks.check(RECIP == {0: 30840, 1: 29127, 2: 26214}, "RECIP differs from the listed values")

    records = {}
    for m in range(256):
        records[m] = {"theta_ref": rng.getrandbits(32), "t_ref": rng.getrandbits(32),
                      "eps21": rng.randrange(-(1 << 23), 1 << 23), "alpha": rng.getrandbits(32),
                      "dalpha": rng.getrandbits(32), "stage": rng.randrange(3), "ranged": rng.randrange(2)}
        out.write("R %d %039x\n" % (m, pack_record(records[m])))

    def request(idle, modem, g_a, g_f, **fields):
        req = {"modem": modem, "zstep_i": random_sum(rng), "zstep_q": random_sum(rng),
               "zslope_i": random_sum(rng), "zslope_q": random_sum(rng),
               "nstep": rng.choice([0, 1, 16, 200, 511]), "nslope": rng.choice([0, 1, 15, 16, 255, 511]),
               "stage": rng.randrange(3), "km": rng.randrange(-1016, 1017, 8), "lprev": rng.randrange(3),
               "frame": rng.getrandbits(16), "symbol": rng.randrange(8), "t_start": rng.getrandbits(32)}
        req.update(fields)
        old = records[modem]
        new, result, phi_step, phi_slope = update(old, req, g_a, g_f)

        # second opinion from the unit's model
        model_new, commit = loop_update(Record(**old), dict(req, tag=Tag(req["frame"], req["symbol"],
                                                                          req["t_start"])), g_a, g_f, LANE)
        model_result = sum((w & MASK32) << (32 * n) for n, w in enumerate(commit["words"]))
        checks.check(model_new.pack() == pack_record(new) and model_result == result,
                     "model.loop disagrees for modem %d: %s against %s" % (
                         modem, unpack_record(model_new.pack()), new))
        records[modem] = new
        tag = pack_tag(frame=req["frame"], symbol=req["symbol"], lcode=rng.randrange(3), page_valid=1,
                       t_start=req["t_start"])
        out.write("Q %d %d %010x %010x %010x %010x %d %d %d %03x %d %019x %039x %032x\n" % (
            idle, modem, req["zstep_i"] & (2 ** 40 - 1), req["zstep_q"] & (2 ** 40 - 1),
            req["zslope_i"] & (2 ** 40 - 1), req["zslope_q"] & (2 ** 40 - 1), req["nstep"], req["nslope"],
            req["stage"], req["km"] & 0x7FF, req["lprev"], tag, pack_record(new), result))

    # requests 64 clocks apart at the reset gains
    out.write("G 21\n")
    for n in range(150):
        request(63, rng.randrange(256), 1, 2)

    # stage rule edges: 16 pairs at pi/8, slopes beyond pi/2, zero counts
    for n in range(30):
        m = rng.randrange(256)
        angle = rng.choice([(1 << 18) - 1, 1 << 18, (1 << 20) + 1, 1 << 20])
        zs = (int(2 ** 30 * math.cos(angle * math.pi / 2 ** 21)), int(2 ** 30 * math.sin(angle * math.pi / 2 ** 21)))
        request(63, m, 1, 2, zslope_i=zs[0], zslope_q=rng.choice([zs[1], -zs[1]]),
                nslope=rng.choice([15, 16, 17, 0]))

    # other gains, applied while the engine is idle
    for gains, (g_a, g_f) in (("00", (0, 0)), ("4f", (15, 4)), ("90", (0, 9))):
        out.write("W 400\nG %s\n" % gains)
        for n in range(30):
            request(63, rng.randrange(256), g_a, g_f)

    # bursts of three, the most the loop update holds
    out.write("W 400\nG 21\n")
    for n in range(40):
        for k in range(3):
            request(0 if k else 200, rng.randrange(256), 1, 2)

    # the same modem three times in a row, each commit reading the last
    for n in range(10):
        m = rng.randrange(256)
        for k in range(3):
            request(0 if k else 200, m, 1, 2)

    # reset with two requests in flight, which are lost, and a request in the
    # first clock after it
    out.write("W 400\n")
    saved = {m: dict(records[m]) for m in (250, 251)}
    request(0, 250, 1, 2)
    request(30, 251, 1, 2)
    records.update(saved)
    out.write("X 3\n")
    request(0, 17, 1, 2)
    for n in range(20):
        request(63, rng.randrange(256), 1, 2)

    out.write("E\n")
    out.close()
    return checks.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
