import math
import os
import random
import sys
from types import SimpleNamespace

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.loop import loop_update                               # noqa: E402
from model.pilots import PilotEstimator, pilot_sign, subcarrier  # noqa: E402
from model.state import record_read                              # noqa: E402

N = 2048
MINISLOTS = 128
MODEMS = 256
PREFIXES = (128, 256, 512)
MASK32 = 0xFFFFFFFF
GAINS = 0x421
LANE = 2
FIRST_FRAME = 65532


# drifts at and near the field's ends and 50 ppm either way
DRIFTS = (0, 1, -1, 53687, -53687, (1 << 17) - 1, -(1 << 17), (1 << 17) - 2, -(1 << 17) + 1)


def new_record(rng, ranged=1):
    drift = rng.choice(DRIFTS) if rng.random() < 0.3 else rng.randint(-(1 << 17), (1 << 17) - 1)
    return SimpleNamespace(theta_ref=rng.getrandbits(32), t_ref=rng.getrandbits(32),
                           eps21=rng.randint(-(1 << 20), 1 << 20), alpha=rng.getrandbits(32),
                           dalpha=rng.getrandbits(32), stage=rng.randint(0, 2), ranged=ranged,
                           drift=drift)


def record_line(r):
    return "%d %d %d %d %d %d %d %d" % (r.theta_ref, r.t_ref, r.eps21, r.alpha, r.dalpha, r.stage, r.ranged,
                                        r.drift)


def gain_fields(gains):
    return gains & 15, (gains >> 4) & 15, (gains >> 8) & 15


def minislot_of_bin(b):
    return ((b >> 4) + 64) % MINISLOTS


def scan(owners):
    # owners[j] is a modem or None; returns per minislot (owner, last, km)
    order = [(q + 64) % MINISLOTS for q in range(MINISLOTS)]
    span = {}
    for j, m in enumerate(owners):
        if m is not None:
            low, high = span.get(m, (j, j))
            span[m] = (min(low, j), max(high, j))
    last_seen = {}
    for j in order:
        if owners[j] is not None:
            last_seen[owners[j]] = j
    entries = []
    for j, m in enumerate(owners):
        if m is None:
            entries.append((0, 0, 0))
        else:
            low, high = span[m]
            entries.append((m, int(last_seen[m] == j), -1024 + 8 * (low + high + 1)))
    return entries


def frame_maps():
    maps = []

    # several groups per modem, a grant across DC, an unranged modem, a one-minislot grant
    owners = [None] * MINISLOTS
    for j in range(60, 68):
        owners[j] = 5
    for j in list(range(0, 4)) + list(range(100, 104)):
        owners[j] = 9
    for j in range(10, 31):
        owners[j] = 17
    for j in range(40, 46):
        owners[j] = 3
    owners[120] = 200
    for j in range(70, 90):
        owners[j] = 30 + (j & 1)
    owners[95] = 250
    owners[110] = 250
    maps.append(owners)

    # 64 modems open at once: processing positions q and 127 - q
    owners = [None] * MINISLOTS
    for q in range(64):
        owners[(q + 64) % MINISLOTS] = 100 + q
        owners[(127 - q + 64) % MINISLOTS] = 100 + q
    maps.append(owners)

    # one modem over the whole band
    maps.append([77] * MINISLOTS)

    # 32 modems open over the whole symbol around 64 one-minislot modems: 96 slot allocations
    owners = [None] * MINISLOTS
    for q in range(32):
        owners[(q + 64) % MINISLOTS] = 10 + q
        owners[(127 - q + 64) % MINISLOTS] = 10 + q
    for q in range(32, 96):
        owners[(q + 64) % MINISLOTS] = 100 + ((q * 37) % 64)
    maps.append(owners)

    # the first map with grants moved, so k_m changes for modems 5, 9 and 17
    owners = list(maps[0])
    for j in range(56, 72):
        owners[j] = 5 if j >= 62 else None
    owners[3] = None
    owners[104] = 9
    for j in range(10, 40):
        owners[j] = 17 if j >= 14 else None
    maps.append(owners)
    return maps


def pilot_value(rng, b, m, phase, slope, amplitude, km):
    k = subcarrier(b)
    angle = phase + 2 * math.pi * slope * (k - km) + rng.gauss(0, 0.1)
    sign = pilot_sign(b)
    return (int(round(sign * amplitude * math.cos(angle))), int(round(sign * amplitude * math.sin(angle))))


def clip18(x):
    return max(-(1 << 17), min((1 << 17) - 1, x))


def chain_case(folder, seed):
    rng = random.Random(seed)
    records = [new_record(rng) for _ in range(MODEMS)]
    records[3].ranged = 0
    records[9].stage = 3
    # Most records were written shortly before the first symbol, so that their
    # stage passes the caps at the first read, and some were written after it.
    first_start = rng.getrandbits(32)
    for r in records:
        if rng.random() < 0.8:
            r.t_ref = (first_start - rng.randint(-3000, (1 << 17) - 1)) & MASK32
    with open(os.path.join(folder, "records.txt"), "w") as f:
        for r in records:
            f.write(record_line(r) + "\n")

    maps = frame_maps()
    # frame, map, lcode, page_valid, ranging. The frame number wraps from 65535 to 0
    # between two full-band frames with a prefix change.
    frames = [(0, 0, 0, 1, 0), (1, 4, 0, 1, 0), (2, 1, 1, 1, 0), (3, 2, 2, 1, 0), (4, 2, 0, 1, 0),
              (5, 0, 1, 0, 0), (6, 0, 0, 1, 1), (7, 2, 2, 1, 0), (8, 3, 1, 1, 0)]
    frames = [((FIRST_FRAME + n) & 0xFFFF,) + tuple(rest) for n, *rest in frames]
    slopes = {m: rng.uniform(-0.01, 0.01) for m in range(MODEMS)}
    slopes[77] = 0.0004
    phases = {m: rng.uniform(-math.pi, math.pi) for m in range(MODEMS)}

    estimator = PilotEstimator()
    stimulus = open(os.path.join(folder, "stimulus.txt"), "w")
    requests_file = open(os.path.join(folder, "requests.txt"), "w")
    commits_file = open(os.path.join(folder, "commits.txt"), "w")
    releases = []
    t_start = first_start
    # symbol 5 of the third frame never arrives, so symbol 6 must not pair with symbol 4
    lost = {(frames[2][0], 5)}
    for frame, map_index, lcode, page_valid, ranging in frames:
        entries = scan(maps[map_index])
        L = PREFIXES[lcode]
        for s in range(8):
            if (frame, s) in lost:
                t_start += N + L
                continue
            tag = SimpleNamespace(frame=frame, symbol=s, lcode=lcode, page_valid=page_valid,
                                  ranging=ranging, ranging_owner=77 if ranging else 0,
                                  t_start=t_start & MASK32, win_shift=0)
            stimulus.write("S %d %d %d %d %d %d %d %d\n" % (frame, s, lcode, page_valid, ranging,
                                                             tag.ranging_owner, tag.t_start, 0))
            out_i, out_q = [0] * N, [0] * N
            info = {key: [0] * N for key in ("eligible", "owner", "last", "km", "stage", "dalpha")}
            for b in range(N):
                m, last, km = entries[minislot_of_bin(b)]
                owned = maps[map_index][minislot_of_bin(b)] is not None
                r = records[m]
                eligible = int(owned and page_valid and not ranging and r.ranged)
                if b % 8 == 0 and owned:
                    phases[m] += 0.05
                    x, y = pilot_value(rng, b, m, phases[m], slopes[m], rng.choice((20000, 60000, 120000)), km)
                else:
                    x, y = rng.randint(-40000, 40000), rng.randint(-40000, 40000)
                if frame == frames[4][0] and s == 2 and b % 8 == 0:
                    x, y = rng.choice((-(1 << 17), (1 << 17) - 1)), rng.choice((-(1 << 17), (1 << 17) - 1))
                out_i[b], out_q[b] = clip18(x), clip18(y)
                stage, dalpha = record_read(r, tag.t_start)[1], r.dalpha
                for key, value in (("eligible", eligible), ("owner", m), ("last", last), ("km", km),
                                   ("stage", stage), ("dalpha", dalpha)):
                    info[key][b] = value
                gap = 4 if rng.random() < 0.9 else rng.randint(5, 9)
                stimulus.write("B %d %d %d %d %d %d %d %d %d %d\n" % (
                    gap, b, out_i[b], out_q[b], eligible, m, last, km & 0x7FF, stage, dalpha))
            stimulus.write("D %d %d\n" % (rng.randint(1, 4), 4 * L))

            for request in estimator.symbol(out_i, out_q, info, tag):
                if (frame, s) == (0, 0) and not (request["nstep"] > 0 and request["lprev"] == 2):
                    sys.exit("frame 0 symbol 0 after the frame number wrap lost its step")
                m = request["modem"]
                requests_file.write("%d %d %d %d %d %d %d %d %d %d %d %d\n" % (
                    m, request["zstep_i"], request["zstep_q"], request["zslope_i"], request["zslope_q"],
                    request["nstep"], request["nslope"], request["stage"], request["km"] & 0x7FF,
                    request["lprev"], frame, s))
                g_a, g_f, g_d = gain_fields(GAINS)
                record, commit = loop_update(records[m], request, g_a, g_f, lane=LANE, g_d=g_d)
                records[m] = record
                commits_file.write("%d %s %s\n" % (m, record_line(record),
                                                  " ".join("%d" % w for w in commit["words"])))
            if s == 7:
                releases.append(frame & 7)
            t_start += N + L
    stimulus.close()
    requests_file.close()
    commits_file.close()
    with open(os.path.join(folder, "releases.txt"), "w") as f:
        for slot in releases:
            f.write("%d\n" % slot)


def boundary_sum(rng):
    # magnitudes at and next to a power of two, where norm() changes its shift
    value = rng.choice((-1, 1)) * (1 << rng.randint(16, 39)) + rng.randint(-1, 1)
    return max(-(1 << 39), min((1 << 39) - 1, value))


def extreme_sum(rng):
    return rng.choice((0, 1, -1, (1 << 39) - 1, -(1 << 39), rng.randint(-(1 << 39), (1 << 39) - 1),
                       rng.randint(-(1 << 20), 1 << 20), rng.randint(-300, 300),
                       boundary_sum(rng), boundary_sum(rng)))


# t_start - t_ref at the stage caps, the sign boundary and next to N + L_prev
ELAPSED = ((1 << 17) - 1, 1 << 17, -((1 << 17) - 1), -(1 << 17), (1 << 20) - 1, 1 << 20,
           -((1 << 20) - 1), -(1 << 20), -(1 << 31), (1 << 31) - 1, -(1 << 31) + 1, 0, -1, -2176)


def loop_elapsed(rng, lprev):
    choice = rng.random()
    if choice < 0.4:
        return N + PREFIXES[lprev]
    if choice < 0.5:
        return N + PREFIXES[lprev] + rng.choice((-1, 1, 128, -128))
    if choice < 0.8:
        return rng.choice(ELAPSED)
    return rng.randint(-(1 << 31), (1 << 31) - 1)


def loop_case(folder, seed, gains=GAINS):
    # G_D changes between runs of requests: the case's own, 15 (held) and 0 or 4
    drift_gains = (gains >> 8, 15, 4 if gains >> 8 == 0 else 0)
    rng = random.Random(seed)
    records = [new_record(rng) for _ in range(MODEMS)]
    with open(os.path.join(folder, "records.txt"), "w") as f:
        for r in records:
            f.write(record_line(r) + "\n")

    requests_file = open(os.path.join(folder, "loop_requests.txt"), "w")
    commits_file = open(os.path.join(folder, "commits.txt"), "w")
    count = 400
    for n in range(count):
        # one request every 64 clocks, then bursts of three filling the queue
        gap = 64 if n < 300 else (1 if n % 3 else 200)
        m = rng.randrange(MODEMS) if n % 5 else 42
        sums = [extreme_sum(rng) for _ in range(4)]
        nstep = rng.choice((0, 1, 16, 200, 511))
        nslope = rng.choice((0, 1, 15, 16, 254, 511))
        stage = rng.randint(0, 3)
        km = rng.randint(-1024, 1023)
        lprev = rng.randint(0, 2)
        frame, symbol = rng.getrandbits(16), rng.randint(0, 7)
        t_start = (records[m].t_ref + loop_elapsed(rng, lprev)) & MASK32
        tag = SimpleNamespace(frame=frame, symbol=symbol, t_start=t_start)
        request_gains = (gains & 0xFF) | drift_gains[(n // 50) % 3 if n < 300 else 0] << 8
        request = {"modem": m, "zstep_i": sums[0], "zstep_q": sums[1], "zslope_i": sums[2],
                   "zslope_q": sums[3], "nstep": nstep, "nslope": nslope, "stage": stage,
                   "km": km, "lprev": lprev, "tag": tag}
        requests_file.write("%d %d %d %d %d %d %d %d %d %d %d %d %d %d %d\n" % (
            gap, m, sums[0], sums[1], sums[2], sums[3], nstep, nslope, stage, km & 0x7FF, lprev,
            frame, symbol, t_start, request_gains))
        g_a, g_f, g_d = gain_fields(request_gains)
        record, commit = loop_update(records[m], request, g_a, g_f, lane=LANE, g_d=g_d)
        records[m] = record
        commits_file.write("%d %s %s\n" % (m, record_line(record), " ".join("%d" % w for w in commit["words"])))
    requests_file.close()
    commits_file.close()


if __name__ == "__main__":
    out = sys.argv[1]
    seed = int(sys.argv[2]) if len(sys.argv) > 2 else 1
    # The longest rounding shifts, and no slope shift with a mid-range carrier
    # one. The testbench takes the low eight bits of LOOP_GAINS from its
    # command line and checks them against the request file.
    cases = (("chain", chain_case), ("loop", loop_case),
             ("loop_ff", lambda folder, seed: loop_case(folder, seed, 0xEFF)),
             ("loop_70", lambda folder, seed: loop_case(folder, seed, 0x070)))
    for name, writer in cases:
        folder = os.path.join(out, name)
        os.makedirs(folder, exist_ok=True)
        writer(folder, seed)
