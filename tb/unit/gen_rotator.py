import os
import random
import sys

from spec_math import (MASK32, Checks, map_entry_word, minislot, pack_record, pack_tag, record_read,
                       rotate, rotator_phase, scan, subcarrier, table_sine, QUARTER)

SEED = 7

# ELAPSED TIME AND DRIFT CORNERS
# e = t_start - t_ref at the stage caps, the sign boundary and the
# rounding point of drift * e, and drifts up to the field's limits
# (50 ppm = 53,687, 122 ppm = 2^17 - 1)
ELAPSED = [0, 1, -1, 255, 256, 257, -255, -256, -257, 2176, 2304, 2560, -2176,
           (1 << 17) - 1, 1 << 17, (1 << 17) + 1, -((1 << 17) - 1), -(1 << 17), -((1 << 17) + 1),
           (1 << 20) - 1, 1 << 20, -((1 << 20) - 1), -(1 << 20), -((1 << 20) + 1),
           (1 << 31) - 1, -(1 << 31), -(1 << 31) + 1, 5000000, -5000000]
DRIFT = [0, 1, -1, 53687, -53687, (1 << 17) - 1, -(1 << 17), -((1 << 17) - 1), 104, -105, 256, -256]


def grant(page, owner, first, last):
    for j in range(first, last + 1):
        page[j] = (1, owner)


def random_record(rng, ranged, t_start=None):
    """A record, with t_ref placed at an elapsed-time corner of t_start when given."""
    extremes = [0, 1, -1, (1 << 23) - 1, -(1 << 23)]
    eps = rng.choice(extremes) if rng.random() < 0.2 else rng.randrange(-(1 << 23), 1 << 23)
    drift = rng.choice(DRIFT) if rng.random() < 0.5 else rng.randrange(-(1 << 17), 1 << 17)
    if t_start is None:
        t_ref = rng.getrandbits(32)
    else:
        choice = rng.random()
        if choice < 0.6:
            e = rng.choice(ELAPSED)
        elif choice < 0.9:
            e = rng.randrange(-(1 << 21), 1 << 21)
        else:
            e = rng.randrange(-(1 << 31), 1 << 31)
        t_ref = (t_start - e) & MASK32
    return {"theta_ref": rng.getrandbits(32), "t_ref": t_ref, "eps21": eps,
            "alpha": rng.getrandbits(32), "dalpha": rng.getrandbits(32),
            "stage": rng.randrange(4), "ranged": ranged, "drift": drift}


def tally(tallies, record, t_start):
    e = (t_start - record["t_ref"]) & MASK32
    e = e - (1 << 32) if e >> 31 else e
    tallies["negative"] += e < 0 and record["drift"] != 0
    tallies["most negative"] += e == -(1 << 31)
    tallies["capped"] += record_read(record, t_start)[1] != record["stage"]
    tallies["saturated drift"] += abs(record["drift"]) >= (1 << 17) - 1


def build_pages(rng):
    pages = {}

    # grants across DC and across bin 1024, two and three groups of one modem
    page = [(0, 0)] * 128
    grant(page, 5, 60, 70)
    grant(page, 9, 120, 127)
    grant(page, 9, 0, 5)
    grant(page, 17, 30, 33)
    grant(page, 18, 34, 40)
    grant(page, 33, 80, 83)
    for first in (10, 20, 90):
        grant(page, 44, first, first + 1)
    grant(page, 55, 100, 101)
    grant(page, 55, 110, 111)
    grant(page, 60, 126, 126)
    pages["mixed"] = page

    pages["full"] = [(1, 200)] * 128

    # a new owner every minislot, so a group start every 64 clocks
    pages["alternating"] = [(1, 100 + (j % 2)) if j % 5 else (1, 102 + j % 3) for j in range(128)]

    page = []
    for j in range(128):
        page.append((1, rng.choice([5, 9, 33, 44, 120, 121, 122])) if rng.random() < 0.7 else (0, 0))
    pages["random"] = page

    page = [(0, 0)] * 128
    grant(page, 7, 40, 55)
    pages["ranging"] = page

    # minislot 127 and minislot 0 owned by different modems
    page = [(0, 0)] * 128
    grant(page, 21, 127, 127)
    grant(page, 22, 0, 0)
    grant(page, 23, 63, 63)
    grant(page, 24, 64, 64)
    pages["edges"] = page
    return pages


def main(folder):
    rng = random.Random(SEED)
    checks = Checks("gen_rotator")
    os.makedirs(folder, exist_ok=True)

    # committed sine table
    with open("rtl/gen/sine_q15.hex") as f:
        words = [int(line, 16) for line in f if line.strip() and not line.startswith("//")]
    checks.check(len(words) == 1024 and all(words[i] == (QUARTER[i] & 0xFFFF) for i in range(1024)),
                 "rtl/gen/sine_q15.hex differs from round(32767 sin(2 pi i / 4096))")
    checks.check(table_sine(1024) == 32767 and table_sine(3072) == -32767 and table_sine(2048) == 0,
                 "sine lookup at the quadrant boundaries")

    pages = build_pages(rng)
    slots = {"mixed": 0, "full": 1, "alternating": 2, "random": 3, "ranging": 4, "edges": 5,
             "invalid": 6}
    scanned = {name: scan(page) for name, page in pages.items()}
    scanned["invalid"] = scan(pages["mixed"])

    records = {}
    unranged = {33, 101, 121, 23}
    for m in range(256):
        records[m] = random_record(rng, 0 if m in unranged else 1)

    out = open(os.path.join(folder, "stimulus.txt"), "w")
    for name, slot in slots.items():
        for j, entry in enumerate(scanned[name]):
            out.write("M %d %d %06x\n" % (slot, j, map_entry_word(entry)))
    for m in range(256):
        out.write("R %d %044x\n" % (m, pack_record(records[m])))

    # symbol plan: page, ranging, values, gap before, reset before
    plan = [
        ("mixed", 0, "random", 600, 0),
        ("mixed", 0, "full_scale", 512, 0),
        ("full", 0, "random", 1024, 0),
        ("alternating", 0, "random", 2048, 0),
        ("random", 0, "small", 512, 0),
        ("ranging", 1, "random", 512, 0),
        ("invalid", 0, "random", 512, 0),
        ("edges", 0, "full_scale", 3, 0),
        ("mixed", 0, "random", 4, 0),
        ("random", 0, "random", 512, 0),
        ("full", 0, "full_scale", 700, 0),
        ("mixed", 0, "random", 512, 1),
        ("alternating", 0, "random", 512, 0),
        ("random", 0, "full_scale", 512, 0),
        ("alternating", 0, "random", 512, 0),
        ("edges", 0, "random", 512, 0),
        ("random", 0, "random", 4, 0),
        ("alternating", 0, "full_scale", 512, 0),
        ("mixed", 0, "random", 512, 0),
        ("random", 0, "random", 512, 0),
    ]

    frame = 0x7FF8
    t_start = (1 << 32) - 3000
    symbols = 0
    tallies = {"negative": 0, "most negative": 0, "capped": 0, "saturated drift": 0}
    for number, (name, ranging, values, gap, reset) in enumerate(plan):
        slot = slots[name]
        page_valid = 0 if name == "invalid" else 1
        frame_number = (frame & ~7) | slot if page_valid else frame
        tag = pack_tag(frame=frame_number, symbol=number % 8, lcode=number % 3,
                       page_valid=page_valid, ranging=ranging,
                       ranging_owner=7 if ranging else 0, t_start=t_start,
                       win_shift=rng.randrange(1024))
        entries = scanned[name] if page_valid else None

        # most owners get a record whose t_ref sits at an elapsed-time corner of this symbol
        owners = sorted({entry[1] for entry in scanned[name] if entry[0]})
        for m in owners:
            if rng.random() < 0.8:
                records[m] = random_record(rng, 0 if m in unranged else int(rng.random() < 0.9), t_start)
                out.write("R %d %044x\n" % (m, pack_record(records[m])))
        if page_valid and not ranging:
            for m in owners:
                tally(tallies, records[m], t_start)

        frame += 8
        next_start = (t_start + 2048 + 128 * (1 << (number % 3))) & MASK32

        # the symbol before a reset is cut short and its bins in flight are lost
        if reset:
            x_i, x_q = draw_values(rng, "random")
            expected = expect_symbol(tag, entries, x_i, x_q, records, ranging)
            emit_symbol(out, rng, tag, x_i, x_q, expected, gap, {}, records, rng.randrange(300, 900), next_start)
            out.write("Z %d\n" % (2 + rng.randrange(4)))
            gap = -1

        x_i, x_q = draw_values(rng, values)
        expected = expect_symbol(tag, entries, x_i, x_q, records, ranging)

        # commits that land after a modem's last group of the symbol
        last_bin = {}
        for b in range(2048):
            if entries and entries[minislot(b)][0]:
                last_bin[entries[minislot(b)][1]] = b
        updates = {}
        for owner, b in last_bin.items():
            if b < 2040 and rng.random() < 0.5:
                updates.setdefault(rng.randrange(b + 1, 2048), []).append(owner)

        emit_symbol(out, rng, tag, x_i, x_q, expected, gap, updates, records, 2048, next_start)
        symbols += 1
        t_start = next_start

        # commits between symbols
        for m in rng.sample(range(256), 6):
            records[m] = random_record(rng, rng.choice([0, 1, 1, 1]), t_start)
            out.write("R %d %044x\n" % (m, pack_record(records[m])))

    for what, count in tallies.items():
        checks.check(count > 0, "no group read with %s elapsed time or drift" % what)
    out.write("E\n")
    out.close()
    print("rotator vectors: %d symbols, group reads with %s" % (
        symbols, ", ".join("%s %d" % item for item in tallies.items())))
    return checks.close()


def draw_values(rng, values):
    if values == "full_scale":
        draw = lambda: rng.choice([131071, -131072, rng.randrange(-131072, 131072)])
    elif values == "small":
        draw = lambda: rng.randrange(-300, 300)
    else:
        draw = lambda: rng.randrange(-131072, 131072)
    return [draw() for _ in range(2048)], [draw() for _ in range(2048)]


def expect_symbol(tag, entries, x_i, x_q, records, ranging):
    t_start = t_start_of(tag)
    expected = []
    previous = None
    for b in range(2048):
        owned, owner, last, km = entries[minislot(b)] if entries else (0, 0, 0, 0)
        data_owned = owned and not ranging
        record = records[owner]
        group_start = data_owned and b % 16 == 0 and (b == 0 or previous != owner)
        if b % 16 == 0:
            previous = owner if data_owned else None
        o_i, o_q, eligible, stage, dalpha = x_i[b], x_q[b], 0, 0, 0
        if data_owned:
            stage, dalpha = record_read(record, t_start)[1], record["dalpha"]
            if record["ranged"]:
                eligible = 1
                o_i, o_q = rotate(x_i[b], x_q[b], rotator_phase(record, t_start, subcarrier(b)))
        expected.append((o_i, o_q, eligible, owner, last, km & 0x7FF, stage, dalpha,
                         int(group_start)))
    return expected


def emit_symbol(out, rng, tag, x_i, x_q, expected, gap, updates, records, count, next_start):
    out.write("T %019x\n" % tag)
    for b in range(count):
        for owner in updates.get(b, []):
            records[owner] = random_record(rng, rng.choice([0, 1, 1]), next_start)
            out.write("R %d %044x\n" % (owner, pack_record(records[owner])))
        e = expected[b]
        if b == 0:
            idle = max(gap, 0)
        else:
            idle = 3 + (rng.randrange(4) if rng.random() < 0.3 else 0)
        out.write("B %d %d %05x %05x %05x %05x %d %d %d %03x %d %08x %d\n" % (
            idle, b, x_i[b] & 0x3FFFF, x_q[b] & 0x3FFFF, e[0] & 0x3FFFF, e[1] & 0x3FFFF,
            e[2], e[3], e[4], e[5], e[6], e[7], e[8]))


def t_start_of(tag):
    return (tag >> 31) & MASK32


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
