import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.burst_map import BurstMap, entry_word  # noqa: E402

ENTRY, HEADER, STATUS = 0x000, 0x200, 0x204


def page_offset(slot, offset):
    return 0x400 * slot + offset


class Ops:
    def __init__(self, model):
        self.model = model
        self.lines = []

    def write_entry(self, slot, j, word):
        ok = self.model.write_entry(slot, j, word)
        self.lines.append("W %x %x %d" % (page_offset(slot, ENTRY + 4 * j), word, 0 if ok else 1))

    def write_header(self, slot, word):
        ok = self.model.write_header(slot, word)
        self.lines.append("W %x %x %d" % (page_offset(slot, HEADER), word, 0 if ok else 1))

    def read_entry(self, slot, j):
        self.lines.append("R %x %x 0" % (page_offset(slot, ENTRY + 4 * j), self.model.read_entry(slot, j)))

    def read_header(self, slot):
        self.lines.append("R %x %x 0" % (page_offset(slot, HEADER), self.model.pages[slot].header_word()))

    def read_status(self, slot):
        self.lines.append("R %x %x 0" % (page_offset(slot, STATUS), self.model.pages[slot].state))

    def scan(self, slot, timed):
        self.model.finish_scan(slot)
        self.lines.append("S %x %d" % (page_offset(slot, STATUS), 1 if timed else 0))

    def latch(self, frame):
        ok, ranging, owner = self.model.latch(frame)
        self.lines.append("L %x %d %d %x" % (frame, int(ok), ranging, owner))

    def release(self, slot):
        self.model.release(slot)
        self.lines.append("X %x" % slot)

    def check_page(self, slot):
        for j, entry in enumerate(self.model.pages[slot].scanned):
            self.lines.append("M %x %x %x" % (slot, j, entry_word(entry)))

    def counters(self):
        self.lines.append("C %x %x" % (self.model.late_map, self.model.map_busy))


def pages(rng):
    modems = rng.sample(range(256), 20)
    alternating = [(1, modems[j % 2]) for j in range(128)]
    scattered = [(1, rng.choice(modems)) if rng.random() < 0.7 else (rng.randint(0, 1) * 0, rng.randint(0, 255))
                 for _ in range(128)]
    distinct = [(1, m) for m in rng.sample(range(256), 128)]
    across = [(0, 0)] * 128
    for j in (0, 1, 62, 63, 64, 65, 126, 127):
        across[j] = (1, modems[3])
    for j in range(20, 30):
        across[j] = (1, modems[4])
    runs = []
    while len(runs) < 128:
        width = rng.choice([1, 2, 4, 8, 16])
        owned = rng.random() < 0.8
        owner = rng.choice(modems)
        runs += [(1 if owned else 0, owner if owned else rng.randint(0, 255))] * width
    return [alternating, scattered, distinct, across, runs[:128],
            [(0, 0)] * 128, [(1, modems[5])] * 128, distinct[::-1]]


def main(folder, seed=1):
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    model = BurstMap()
    ops = Ops(model)

    # access in the first clock after reset is refused
    ops.lines.append("R %x 0 1" % page_offset(0, ENTRY))
    ops.lines.append("I 258")
    ops.read_entry(3, 17)
    ops.read_status(3)

    content = pages(rng)
    frames = [rng.randint(0, 0xFFFF) & ~7 | slot for slot in range(8)]
    for slot in range(8):
        entries = content[slot]
        for j in range(128):
            owned, owner = entries[j]
            if owned or owner or rng.random() < 0.3:
                ops.write_entry(slot, j, owned << 8 | owner)
        ranging = int(slot in (2, 5))
        header = frames[slot] | ranging << 16 | rng.randint(0, 255) << 24
        ops.write_header(slot, header)
        if slot == 0:
            ops.scan(slot, True)
            continue
        # traffic during the scan
        ops.write_entry(slot, 5, 0x1AB)
        ops.write_header(slot, header)
        ops.read_entry(slot, 5)
        ops.read_status(slot)
        if slot < 7:
            ops.write_entry(slot + 1, 0, 0x100 | rng.randint(0, 255))
            ops.read_entry(slot + 1, 0)
        # entry reads through both passes, so that they meet the table clears
        for j in range(128):
            ops.read_entry(slot - 1, j)
        ops.scan(slot, False)

    for slot in range(8):
        ops.read_status(slot)
        ops.read_header(slot)
        ops.check_page(slot)

    # frame starts
    ops.latch(frames[1])
    ops.latch(frames[2])
    ops.latch(frames[3] ^ 0x100)
    ops.latch(frames[4] + 8)
    ops.write_entry(1, 9, 0x155)
    ops.write_header(1, frames[1])
    ops.read_status(1)
    ops.read_entry(1, 9)
    ops.check_page(1)
    ops.release(1)
    ops.release(3)
    ops.read_status(1)
    ops.latch(frames[1])
    ops.release(1)

    # reopen and rescan
    ops.write_entry(4, 64, 0x133)
    ops.read_status(4)
    ops.latch(frames[4])
    ops.write_header(4, frames[4])
    ops.scan(4, True)
    ops.check_page(4)
    ops.latch(frames[4])
    ops.write_header(6, frames[6] + 8)
    ops.scan(6, True)
    ops.latch(frames[6])
    ops.latch(frames[6] + 8)
    ops.check_page(6)
    ops.release(6)
    ops.release(4)
    ops.release(2)

    # bad addresses
    ops.lines.append("W %x 0 1" % page_offset(2, STATUS))
    ops.lines.append("R %x 0 1" % page_offset(2, 0x208))
    ops.lines.append("R %x 0 1" % 0x2000)
    ops.lines.append("W %x 0 1" % 0xF000)
    ops.counters()
    ops.lines.append("Z")
    ops.lines.append("C 0 0")

    with open(os.path.join(folder, "ops.txt"), "w") as f:
        f.write("\n".join(ops.lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
