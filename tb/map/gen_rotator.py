import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.burst_map import entry_word, scan_page  # noqa: E402
from model.rotator import minislot_of, rotate_symbol  # noqa: E402
from model.timing import pack_tag  # noqa: E402
from model.state import Record, record_read  # noqa: E402

N = 2048
MASK32 = 0xFFFFFFFF

# Elapsed time t_start - t_ref at a modem's first group: the stage caps, the
# sign, the rounding point of drift * elapsed and the ends of the range.
ELAPSED = [0, 1, -1, 511, -511, (1 << 17) - 1, 1 << 17, -((1 << 17) - 1), -(1 << 17),
           (1 << 20) - 1, 1 << 20, -((1 << 20) - 1), -(1 << 20), (1 << 31) - 1, -(1 << 31),
           -(1 << 31) + 1, 2176, -2560, 40000000, -40000000]
DRIFT = [53687, -53687, (1 << 17) - 1, -(1 << 17), 1, -1, 105, -104]


def random_page(rng, modems):
    entries = [(0, 0)] * 128
    j = 0
    while j < 128:
        width = rng.choice([1, 1, 2, 3, 5, 8])
        if rng.random() < 0.8:
            owner = rng.choice(modems)
            for n in range(j, min(128, j + width)):
                entries[n] = (1, owner)
        j += width
    return entries


def special_pages(modems):
    across_dc = [(0, 0)] * 128
    for j in (62, 63, 64, 65):
        across_dc[j] = (1, modems[0])
    across_edge = [(0, 0)] * 128
    for j in (0, 1, 126, 127):
        across_edge[j] = (1, modems[1])
    across_edge[40] = (1, modems[1])
    full = [(1, modems[2])] * 128
    return [across_dc, across_edge, full]


def random_bin(rng):
    if rng.random() < 0.02:
        return rng.choice([-131072, 131071]), rng.choice([-131072, 131071])
    scale = rng.choice([100, 5000, 60000, 131071])
    return rng.randint(-scale, scale), rng.randint(-scale, scale)


def main(folder, seed=1):
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    modems = rng.sample(range(256), 24)

    records = []
    for m in range(256):
        records.append(Record(theta_ref=rng.getrandbits(32), t_ref=rng.getrandbits(32),
                              eps21=rng.randint(-(1 << 21), (1 << 21) - 1),
                              alpha=rng.getrandbits(32), dalpha=rng.getrandbits(32),
                              stage=rng.randint(0, 3), ranged=int(rng.random() < 0.85),
                              drift=rng.randint(-(1 << 17), (1 << 17) - 1)))
    records[modems[0]].ranged = 1
    records[modems[1]].ranged = 1
    records[modems[2]].ranged = 1

    pages = special_pages(modems) + [random_page(rng, modems) for _ in range(5)]
    scanned = [scan_page(p) for p in pages]

    # symbols: (frame, page_valid, ranging, gap before the symbol)
    plan = [(0, 1, 0, 10), (1, 1, 0, 0), (2, 1, 0, 3), (3, 1, 0, 40), (4, 0, 0, 0),
            (5, 1, 1, 0), (6, 1, 0, 0), (7, 1, 0, 1), (9, 1, 0, 0), (12, 1, 0, 0)]
    starts = [rng.getrandbits(32)]
    for n in range(len(plan) - 1):
        starts.append((starts[-1] + 2048 + 128 * (1 << (n % 3))) & MASK32)

    # Every elapsed-time corner is placed at the first data symbol that reads
    # one of the modems, with a drift from the list, in stages 0 to 3.
    first_read = {}
    for (frame, page_valid, ranging, _), start in zip(plan, starts):
        if page_valid and not ranging:
            for owned, owner, _, _ in scanned[frame % 8]:
                if owned:
                    first_read.setdefault(owner, start)
    corners = list(zip(ELAPSED, (DRIFT * 3)[:len(ELAPSED)]))
    if len(first_read) < len(corners):
        sys.exit("gen_rotator: %d modems read, %d elapsed-time corners" % (len(first_read), len(corners)))
    for n, (owner, start) in enumerate(sorted(first_read.items(), key=lambda item: item[1])):
        if n < len(corners):
            elapsed, drift = corners[n]
            record = records[owner]
            record.t_ref = (start - elapsed) & MASK32
            record.drift = drift
            record.stage = (2, 3, 2, 1, 3, 0)[n % 6]
            record.ranged = 1
    capped = sum(record_read(records[m], start)[1] != records[m].stage for m, start in first_read.items())
    if capped < 8:
        sys.exit("gen_rotator: only %d first reads with a capped stage" % capped)

    with open(os.path.join(folder, "map.hex"), "w") as f:
        for page in scanned:
            for entry in page:
                f.write("%06x\n" % entry_word(entry))
    with open(os.path.join(folder, "records.hex"), "w") as f:
        for record in records:
            f.write("%044x\n" % record.pack())

    lines_in, lines_out = [], []
    for symbol_count, ((frame, page_valid, ranging, gap), t_start) in enumerate(zip(plan, starts)):
        tag = dict(frame=frame, symbol=symbol_count % 8, lcode=symbol_count % 3,
                   page_valid=page_valid, ranging=ranging,
                   ranging_owner=modems[3] if ranging else 0,
                   t_start=t_start, win_shift=rng.randint(-512, 511) if ranging else 0)
        bins = [random_bin(rng) for _ in range(N)]
        bins_i = [b[0] for b in bins]
        bins_q = [b[1] for b in bins]
        page = scanned[frame % 8] if page_valid else None
        out_i, out_q, info = rotate_symbol(bins_i, bins_q, tag, page, records)
        word = pack_tag(tag)
        for b in range(N):
            wait = 4 + (gap if b == 0 else (rng.choice([0, 0, 0, 1, 3]) if rng.random() < 0.1 else 0))
            lines_in.append("%d %d %d %d %019x" % (wait, b, bins_i[b] & 0x3FFFF, bins_q[b] & 0x3FFFF, word))
            e = info[b]
            # The extrapolated slope, which the testbench compares with the
            # rotator's own register at the first bin of every owned minislot of
            # a data frame. The next group can only overwrite it later.
            read = page is not None and not ranging and page[minislot_of(b)][0] and b % 16 == 0
            alpha_x = record_read(records[e["owner"]], t_start)[0] if read else 0
            lines_out.append("%d %d %d %019x %d %d %d %d %d %d %d %d" % (
                b, out_i[b] & 0x3FFFF, out_q[b] & 0x3FFFF, word, e["eligible"], e["owner"],
                e["last"], e["km"] & 0x7FF, e["stage"], e["dalpha"], int(bool(read)), alpha_x))

    with open(os.path.join(folder, "bins.txt"), "w") as f:
        f.write("\n".join(lines_in) + "\n")
    with open(os.path.join(folder, "expect.txt"), "w") as f:
        f.write("\n".join(lines_out) + "\n")
    with open(os.path.join(folder, "symbols.txt"), "w") as f:
        f.write("%d\n" % len(plan))


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
