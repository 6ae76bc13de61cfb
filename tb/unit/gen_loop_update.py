import math
import os
import random
import sys

from spec_math import (MASK32, N, PREFIX, RECIP, Checks, cordic, loop_gains_word, loop_update, norm, pack_record,
                       pack_tag, record_read, signed)

SEED = 13
LANE = 1

# ELAPSED TIME AND DRIFT CORNERS
STAGE_CORNERS = [(1 << 17) - 1, 1 << 17, (1 << 20) - 1, 1 << 20]
ELAPSED = ([0, 1, -1, 256, -256, 257, -257, 2176, 2304, 2560, -2176, (1 << 31) - 1, -(1 << 31), -(1 << 31) + 1,
            -5000000]
           + STAGE_CORNERS + [-e for e in STAGE_CORNERS])
DRIFT = [0, 1, -1, 53687, -53687, (1 << 17) - 1, -(1 << 17), (1 << 17) - 2, -(1 << 17) + 1]


def result_words(request, new, phi_step, phi_slope):
    words = [1 << 28 | LANE << 26 | request["symbol"] << 23 | request["modem"] << 15 | request["frame"] & 0x7FFF,
             new["eps21"] & MASK32, new["alpha"],
             ((phi_step >> 8) & 0xFFFF) << 16 | ((phi_slope >> 8) & 0xFFFF)]
    return sum(w << (32 * n) for n, w in enumerate(words))


def slopes_around(rng, limit):
    """Slope sums whose angles are the nearest reachable ones inside and outside +-limit."""
    found = {}
    for target in (limit, -limit):
        theta = target * math.pi / 2 ** 21
        for attempt in range(4000):
            r = rng.randrange(1 << 15, 1 << 17)
            x, y = int(round(r * math.cos(theta))), int(round(r * math.sin(theta)))
            for dy in range(-3, 4):
                found.setdefault(cordic(*norm(x, y + dy)), (x, y + dy))
    inside = [a for a in found if abs(a) < limit]
    outside = [a for a in found if abs(a) >= limit]
    picks = [max(a for a in inside if a > 0), min(a for a in inside if a < 0),
             min(a for a in outside if a > 0), max(a for a in outside if a < 0)]
    return [(a, found[a]) for a in picks]


def random_record(rng):
    drift = rng.choice(DRIFT) if rng.random() < 0.4 else rng.randrange(-(1 << 17), 1 << 17)
    return {"theta_ref": rng.getrandbits(32), "t_ref": rng.getrandbits(32),
            "eps21": rng.randrange(-(1 << 23), 1 << 23), "alpha": rng.getrandbits(32),
            "dalpha": rng.getrandbits(32), "stage": rng.randrange(4), "ranged": rng.randrange(2),
            "drift": drift}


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
        records[m] = random_record(rng)
        out.write("R %d %044x\n" % (m, pack_record(records[m])))

    gains = {"a": 1, "f": 2, "d": 4}
    tallies = {"following": 0, "following, drift changed": 0, "off by one": 0, "saturated": 0, "small drift step": 0,
               "following at D = 8": 0, "near the half-sample limit": 0,
               "stage capped": 0, "negative elapsed": 0}

    def set_gains(g_a, g_f, g_d):
        gains.update(a=g_a, f=g_f, d=g_d)
        out.write("W 400\nG %03x\n" % loop_gains_word(g_a, g_f, g_d))

    # a record replaced in the stand-in only once no commit is in flight
    def put(modem, record):
        records[modem] = record
        out.write("W 300\nR %d %044x\n" % (modem, pack_record(record)))

    def request(idle, modem, elapsed=None, **fields):
        """A commit request, with t_start at elapsed from the record's t_ref when given."""
        old = records[modem]
        lprev = fields.get("lprev", rng.randrange(3))
        if elapsed == "next":
            elapsed = N + PREFIX[lprev]
        elif elapsed is None:
            choice = rng.random()
            elapsed = (rng.choice(ELAPSED) if choice < 0.3 else
                       N + PREFIX[lprev] + rng.choice([-1, 0, 0, 1]) if choice < 0.6 else rng.getrandbits(32))
        req = {"modem": modem, "zstep_i": random_sum(rng), "zstep_q": random_sum(rng),
               "zslope_i": random_sum(rng), "zslope_q": random_sum(rng),
               "nstep": rng.choice([0, 1, 16, 200, 511]), "nslope": rng.choice([0, 1, 15, 16, 255, 511]),
               "stage": rng.randrange(3), "km": rng.randrange(-1016, 1017, 8), "lprev": lprev,
               "frame": rng.getrandbits(16), "symbol": rng.randrange(8),
               "t_start": (old["t_ref"] + elapsed) & MASK32}
        req.update(fields)
        new, phi_step, phi_slope = loop_update(old, req, gains["a"], gains["f"], gains["d"])
        result = result_words(req, new, phi_step, phi_slope)

        e = signed(req["t_start"] - old["t_ref"], 32)
        following = e == N + PREFIX[req["lprev"]]
        spacing = 8 << (3 * req["stage"])
        tallies["following"] += following
        tallies["following at D = 8"] += following and spacing == 8 and phi_slope != 0
        tallies["near the half-sample limit"] += following and spacing >= 64 and abs(
            abs(phi_slope) - 1024 * spacing) < 8
        tallies["following, drift changed"] += new["drift"] != old["drift"]
        tallies["off by one"] += abs(e - N - PREFIX[req["lprev"]]) == 1
        tallies["saturated"] += following and abs(new["drift"]) >= (1 << 17) - 1 and new["drift"] != old["drift"]
        tallies["small drift step"] += following and 0 < abs(new["drift"] - old["drift"]) < 1000
        tallies["stage capped"] += record_read(old, req["t_start"])[1] != old["stage"]
        tallies["negative elapsed"] += e < 0 and old["drift"] != 0

        records[modem] = new
        tag = pack_tag(frame=req["frame"], symbol=req["symbol"], lcode=rng.randrange(3), page_valid=1,
                       t_start=req["t_start"])
        out.write("Q %d %d %010x %010x %010x %010x %d %d %d %03x %d %019x %044x %032x\n" % (
            idle, modem, req["zstep_i"] & (2 ** 40 - 1), req["zstep_q"] & (2 ** 40 - 1),
            req["zslope_i"] & (2 ** 40 - 1), req["zslope_q"] & (2 ** 40 - 1), req["nstep"], req["nslope"],
            req["stage"], req["km"] & 0x7FF, req["lprev"], tag, pack_record(new), result))

    # requests 64 clocks apart at the reset gains
    out.write("G %03x\n" % loop_gains_word(1, 2, 4))
    for n in range(150):
        request(63, rng.randrange(256))

    # stage rule edges: 16 pairs at pi/8, slopes beyond pi/2, zero counts
    for n in range(30):
        m = rng.randrange(256)
        angle = rng.choice([(1 << 18) - 1, 1 << 18, (1 << 20) + 1, 1 << 20])
        zs = (int(2 ** 30 * math.cos(angle * math.pi / 2 ** 21)), int(2 ** 30 * math.sin(angle * math.pi / 2 ** 21)))
        request(63, m, zslope_i=zs[0], zslope_q=rng.choice([zs[1], -zs[1]]), nslope=rng.choice([15, 16, 17, 0]))

    # stage caps against every stored stage, on both sides of each cap and for e = -2^31
    for stage in range(4):
        for e in STAGE_CORNERS + [-e for e in STAGE_CORNERS] + [-(1 << 31), (1 << 31) - 1]:
            m = rng.randrange(256)
            put(m, dict(random_record(rng), stage=stage))
            request(63, m, elapsed=e, nslope=rng.choice([0, 16, 255]))

    # drift near both limits, following symbols at D = 64 and 512 with residuals
    # below half a sample, so the sum saturates or just stays inside
    for n in range(40):
        m = rng.randrange(256)
        drift = rng.choice([(1 << 17) - 1, (1 << 17) - 3, -(1 << 17), -(1 << 17) + 2, 53687, -53687])
        put(m, dict(random_record(rng), drift=drift))
        stage = rng.choice([1, 2])
        sign = rng.choice([1, -1]) * (1 if drift > 0 else -1)
        angle = sign * rng.randrange(1 << (10 + 3 * stage), 7 << (10 + 3 * stage)) * math.pi / 2 ** 21
        zslope = (int(2 ** 30 * math.cos(angle)), int(2 ** 30 * math.sin(angle)))
        request(63, m, elapsed="next", stage=stage, nslope=rng.choice([16, 255]),
                zslope_i=zslope[0], zslope_q=zslope[1])

    # the nearest angles inside and outside the half-sample limit |phi_slope| <
    # 1024 D at every spacing, and following symbols at D = 8
    for stage in range(3):
        limit = 1024 * (8 << (3 * stage))
        for angle, zslope in slopes_around(rng, limit):
            for g_d in (0, 4):
                set_gains(1, 2, g_d)
                m = rng.randrange(256)
                put(m, dict(random_record(rng), drift=rng.randrange(-60000, 60000)))
                request(63, m, elapsed="next", stage=stage, nslope=rng.choice([1, 16]),
                        zslope_i=zslope[0], zslope_q=zslope[1])
    set_gains(1, 2, 4)

    # other gains, applied while the engine is idle
    for g_a, g_f, g_d in ((0, 0, 0), (15, 4, 14), (0, 9, 15), (1, 2, 0), (3, 2, 14), (1, 2, 15)):
        set_gains(g_a, g_f, g_d)
        for n in range(30):
            request(63, rng.randrange(256))

    # bursts of three, the most the loop update holds
    set_gains(1, 2, 4)
    for n in range(40):
        for k in range(3):
            request(0 if k else 200, rng.randrange(256))

    # the same modem three times in a row, each commit reading the last, on
    # following symbols and one sample off
    for n in range(14):
        m = rng.randrange(256)
        for k in range(3):
            request(0 if k else 200, m, elapsed=rng.choice(["next", "next", None]))

    # a modem through a sequence of following symbols at every drift gain,
    # with slope residuals small enough that the drift does not saturate
    for g_d in (0, 1, 4, 14, 15):
        set_gains(1, 2, g_d)
        for n in range(2):
            m = rng.randrange(256)
            lprev = rng.randrange(3)
            for k in range(12):
                stage = rng.randrange(3)
                request(63, m, elapsed="next", lprev=lprev, stage=stage, nslope=rng.choice([1, 16, 255]),
                        zslope_i=rng.randrange(1 << 28, 1 << 30),
                        zslope_q=rng.randrange(-(1 << (20 + 3 * stage)), 1 << (20 + 3 * stage)))

    # reset with two requests in flight, which are lost, and a request in the
    # first clock after it
    set_gains(1, 2, 4)
    saved = {m: dict(records[m]) for m in (250, 251)}
    request(0, 250)
    request(30, 251)
    records.update(saved)
    out.write("X 3\n")
    request(0, 17)
    for n in range(20):
        request(63, rng.randrange(256))

    out.write("E\n")
    out.close()
    for what, count in tallies.items():
        checks.check(count > 0, "no request with %s" % what)
    print("loop_update vectors: %s" % ", ".join("%s %d" % item for item in tallies.items()))
    return checks.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
