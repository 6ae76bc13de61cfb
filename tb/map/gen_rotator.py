import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.burst_map import entry_word, scan_page  # noqa: E402
from model.rotator import rotate_symbol  # noqa: E402
from model.timing import pack_tag  # noqa: E402
from model.state import Record  # noqa: E402

N = 2048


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
    modems = rng.sample(range(256), 12)

    records = []
    for m in range(256):
        records.append(Record(theta_ref=rng.getrandbits(32), t_ref=rng.getrandbits(32),
                              eps21=rng.randint(-(1 << 21), (1 << 21) - 1),
                              alpha=rng.getrandbits(32), dalpha=rng.getrandbits(32),
                              stage=rng.randint(0, 3), ranged=int(rng.random() < 0.85)))
    records[modems[0]].ranged = 1
    records[modems[1]].ranged = 1
    records[modems[2]].ranged = 1

    pages = special_pages(modems) + [random_page(rng, modems) for _ in range(5)]
    scanned = [scan_page(p) for p in pages]

    with open(os.path.join(folder, "map.hex"), "w") as f:
        for page in scanned:
            for entry in page:
                f.write("%06x\n" % entry_word(entry))
    with open(os.path.join(folder, "records.hex"), "w") as f:
        for record in records:
            f.write("%039x\n" % record.pack())

    # symbols: (frame, page_valid, ranging, gap before the symbol)
    plan = [(0, 1, 0, 10), (1, 1, 0, 0), (2, 1, 0, 3), (3, 1, 0, 40), (4, 0, 0, 0),
            (5, 1, 1, 0), (6, 1, 0, 0), (7, 1, 0, 1), (9, 1, 0, 0), (12, 1, 0, 0)]
    t_start = rng.getrandbits(32)
    lines_in, lines_out = [], []
    for symbol_count, (frame, page_valid, ranging, gap) in enumerate(plan):
        tag = dict(frame=frame, symbol=symbol_count % 8, lcode=symbol_count % 3,
                   page_valid=page_valid, ranging=ranging,
                   ranging_owner=modems[3] if ranging else 0,
                   t_start=t_start, win_shift=rng.randint(-512, 511) if ranging else 0)
        t_start = (t_start + 2048 + 128 * (1 << (symbol_count % 3))) & 0xFFFFFFFF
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
            lines_out.append("%d %d %d %019x %d %d %d %d %d %d" % (
                b, out_i[b] & 0x3FFFF, out_q[b] & 0x3FFFF, word, e["eligible"], e["owner"],
                e["last"], e["km"] & 0x7FF, e["stage"], e["dalpha"]))

    with open(os.path.join(folder, "bins.txt"), "w") as f:
        f.write("\n".join(lines_in) + "\n")
    with open(os.path.join(folder, "expect.txt"), "w") as f:
        f.write("\n".join(lines_out) + "\n")
    with open(os.path.join(folder, "symbols.txt"), "w") as f:
        f.write("%d\n" % len(plan))


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
