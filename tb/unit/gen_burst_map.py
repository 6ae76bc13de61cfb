import os
import random
import sys

from spec_math import Checks, map_entry_word, scan

from model.burst_map import scan_page

SEED = 11
EMPTY, SCANNING, COMPLETE, IN_USE = 0, 1, 2, 3
SCAN_LIMIT = 600

# answer latency of the register-side port, in clocks
LAT_ERR, LAT_SHORT, LAT_ENTRY = 1, 2, 3


def entry_offset(slot, j):
    return 0x400 * slot + 4 * j


def header_offset(slot):
    return 0x200 + 0x400 * slot


def status_offset(slot):
    return 0x204 + 0x400 * slot


class Lane:
    """Page slots with their states, refusals and counters."""

    def __init__(self, out, checks):
        self.out = out
        self.checks = checks
        self.reset_state()

    def reset_state(self):
        self.state = [EMPTY] * 8
        self.entries = [[(0, 0)] * 128 for _ in range(8)]
        self.header = [0] * 8
        self.late = 0
        self.busy = 0

    def emit(self, line):
        self.out.write(line + "\n")

    # host accesses
    def write_entry(self, slot, j, owned, owner, junk=0):
        refused = self.state[slot] in (SCANNING, IN_USE)
        if refused:
            self.busy += 1
        else:
            self.entries[slot][j] = (owned, owner)
            if self.state[slot] == COMPLETE:
                self.state[slot] = EMPTY
                self.emit("U %d" % slot)
        data = junk << 9 | owned << 8 | owner
        self.emit("W %x %x %d %d" % (entry_offset(slot, j), data, int(refused),
                                     LAT_SHORT if refused else LAT_ENTRY))
        return not refused

    def write_header(self, slot, frame, ranging=0, owner=0):
        refused = self.state[slot] in (SCANNING, IN_USE)
        word = (frame & 0xFFFF) | ranging << 16 | owner << 24
        if refused:
            self.busy += 1
        else:
            self.header[slot] = word
            self.state[slot] = SCANNING
            self.emit("U %d" % slot)
        self.emit("W %x %x %d %d" % (header_offset(slot), word, int(refused), LAT_SHORT))
        return not refused

    def read_entry(self, slot, j):
        owned, owner = self.entries[slot][j]
        self.emit("R %x %x 1ff 0 %d" % (entry_offset(slot, j), owned << 8 | owner, LAT_ENTRY))

    def read_header(self, slot):
        self.emit("R %x %x ff01ffff 0 %d" % (header_offset(slot), self.header[slot], LAT_SHORT))

    def read_status(self, slot):
        self.emit("R %x %x 3 0 %d" % (status_offset(slot), self.state[slot], LAT_SHORT))

    def wait_scan(self, slot):
        assert self.state[slot] == SCANNING
        self.emit("S %d %d" % (slot, SCAN_LIMIT))
        self.state[slot] = COMPLETE
        self.publish(slot)

    def publish(self, slot):
        mine = scan(self.entries[slot])
        theirs = scan_page(self.entries[slot])
        self.checks.check(all(a[:3] == b[:3] and (a[3] & 0x7FF) == (b[3] & 0x7FF) or not a[0]
                              for a, b in zip(mine, theirs)),
                          "model.burst_map.scan_page disagrees with the spec on slot %d" % slot)
        self.emit("P %d %s" % (slot, " ".join("%06x" % map_entry_word(e) for e in mine)))

    def latch(self, frame):
        slot = frame % 8
        ok = self.state[slot] == COMPLETE and (self.header[slot] & 0xFFFF) == (frame & 0xFFFF)
        ranging = (self.header[slot] >> 16) & 1 if ok else 0
        owner = (self.header[slot] >> 24) & 0xFF if ok and ranging else 0
        if ok:
            self.state[slot] = IN_USE
        else:
            self.late += 1
        self.emit("L %d %d %d %d" % (frame & 0xFFFF, int(ok), ranging, owner))

    def release(self, slot):
        if self.state[slot] == IN_USE:
            self.state[slot] = COMPLETE
        self.emit("Q %d" % slot)

    def counters(self):
        self.emit("C %d %d" % (self.late, self.busy))

    def clear_counters(self):
        self.late = self.busy = 0
        self.emit("K")

    def load_page(self, slot, entries, frame, ranging=0, owner=0, junk=None):
        for j, (owned, who) in enumerate(entries):
            if (owned, who) != self.entries[slot][j] or self.state[slot] == COMPLETE:
                self.write_entry(slot, j, owned, who, junk.getrandbits(23) if junk else 0)
        self.write_header(slot, frame, ranging, owner)

    def reset(self, clocks):
        self.emit("X %d" % clocks)
        self.reset_state()
        for slot in range(8):
            self.emit("U %d" % slot)


def grants(spans):
    page = [(0, 0)] * 128
    for owner, first, last in spans:
        for j in range(first, last + 1):
            page[j] = (1, owner)
    return page


def main(folder):
    rng = random.Random(SEED)
    checks = Checks("gen_burst_map")
    os.makedirs(folder, exist_ok=True)
    out = open(os.path.join(folder, "stimulus.txt"), "w")
    lane = Lane(out, checks)

    # POST-RESET CLEAR
    # Accesses are refused in the first clock after release and until the
    # entry words are clear.
    lane.emit("X 3")
    lane.emit("R %x 0 3 1 %d" % (status_offset(0), LAT_ERR))
    lane.emit("W %x 1ff 1 %d" % (entry_offset(3, 5), LAT_ERR))
    lane.emit("I 300")
    for slot in range(8):
        lane.read_status(slot)
        lane.read_header(slot)

    # NORMAL PAGE
    # Grants across DC (63, 64) and across bin 1024 (127, 0), two and three
    # groups of one owner, a one-minislot owner.
    page_a = grants([(5, 60, 70), (9, 120, 127), (9, 0, 5), (17, 30, 33), (18, 34, 40),
                     (44, 10, 11), (44, 20, 21), (44, 90, 91), (55, 100, 101), (55, 110, 111),
                     (60, 126, 126), (0, 50, 52), (255, 80, 80)])
    lane.load_page(0, page_a, 8, junk=rng)
    lane.read_status(0)

    # refused while scanning
    lane.write_entry(0, 3, 1, 77)
    lane.write_header(0, 8)
    lane.counters()
    lane.wait_scan(0)
    lane.read_status(0)
    for j in rng.sample(range(128), 12) + [0, 63, 64, 127]:
        lane.read_entry(0, j)
    lane.read_header(0)

    # FRAME LATCH
    lane.latch(8)
    lane.read_status(0)
    lane.write_entry(0, 7, 1, 3)
    lane.write_header(0, 16)
    lane.latch(8)
    lane.latch(9)
    lane.latch(16)
    lane.counters()
    lane.emit("I 50")
    lane.release(0)
    lane.read_status(0)
    lane.release(0)
    lane.read_status(0)
    lane.latch(0x10008)

    # reopening a complete page empties it, and a latch then fails
    lane.latch(8)
    lane.release(0)
    lane.write_entry(0, 64, 1, 5)
    lane.read_status(0)
    lane.latch(8)
    lane.write_header(0, 8)
    lane.wait_scan(0)
    lane.latch(8)
    lane.counters()
    lane.release(0)

    # header write on a complete page rescans it
    lane.write_header(0, 0x1238, 1, 0xA5)
    lane.read_status(0)
    lane.wait_scan(0)
    lane.read_header(0)
    lane.latch(0x1238)
    lane.counters()
    lane.release(0)

    # RANGING PAGE AND FULL BAND
    lane.load_page(1, grants([(7, 40, 55)]), 0xFFF9, 1, 7)
    lane.wait_scan(1)
    lane.latch(0xFFF9)
    lane.load_page(2, [(1, 200)] * 128, 0x000A)
    lane.wait_scan(2)
    lane.latch(0x000A)
    lane.release(1)
    lane.release(2)

    # WORST SCAN WITH HOST TRAFFIC
    # Two owners alternating, while another slot's entries are read.
    lane.load_page(3, [(1, 10 + (j % 2)) for j in range(128)], 3)
    lane.emit("I 1")
    for j in range(0, 128, 9):
        lane.read_entry(2, j)
    lane.wait_scan(3)

    # SEVERAL SCANS QUEUED
    pages = {}
    for slot in (4, 5, 6, 7):
        page = []
        for j in range(128):
            page.append((1, rng.choice([1, 2, 3, 4, 200, 201])) if rng.random() < 0.8 else (0, 0))
        pages[slot] = page
        for j, (owned, who) in enumerate(page):
            lane.write_entry(slot, j, owned, who)
    for slot in (4, 5, 6, 7):
        lane.write_header(slot, 0x100 + slot)
    for slot in (4, 5, 6, 7):
        lane.emit("S %d %d" % (slot, SCAN_LIMIT * (slot - 3)))
        lane.state[slot] = COMPLETE
        lane.publish(slot)
    for slot in (4, 5, 6, 7):
        lane.latch(0x100 + slot)
    lane.counters()

    # COUNTER CLEAR
    # An event in the clock of a clear is counted in the new value.
    lane.emit("LK %d" % 0x200)
    lane.late, lane.busy = 1, 0
    lane.counters()
    lane.clear_counters()
    lane.counters()

    # UNDEFINED AND READ-ONLY OFFSETS
    for offset in (0x208, 0x20C, 0x3FC, 0x2000, 0x8000, 0xE204):
        lane.emit("R %x 0 0 1 %d" % (offset, LAT_SHORT))
        lane.emit("W %x 0 1 %d" % (offset, LAT_SHORT))
    lane.emit("W %x 2 1 %d" % (status_offset(4), LAT_SHORT))
    lane.counters()

    # FRAME START AGAINST A HOST WRITE
    # Either the write is refused and the frame runs on the old page, or the
    # write empties the page and the frame runs late. Both pages are reloaded
    # afterwards.
    for release_slot in (4, 5, 6, 7):
        lane.release(release_slot)
    for delay in range(4):
        slot = 4 + delay
        lane.emit("H %x %x %d %d" % (entry_offset(slot, 9), 0x1FF, delay, 0x100 + slot))
        lane.emit("Q %d" % slot)
        lane.emit("K")
        lane.emit("U %d" % slot)
        lane.state[slot] = EMPTY
        lane.late = lane.busy = 0
        lane.write_entry(slot, 9, 1, 0x42)
        lane.write_header(slot, 0x200 + slot)
        lane.wait_scan(slot)
    lane.counters()

    # RESET IN MID-SCAN
    lane.load_page(1, [(1, 30 + (j % 3)) for j in range(128)], 0x51)
    lane.emit("I 40")
    lane.reset(4)
    lane.emit("W %x 100 1 %d" % (header_offset(1), LAT_ERR))
    lane.emit("I 300")
    for slot in range(8):
        lane.read_status(slot)
        lane.read_header(slot)
    for j in (0, 9, 64, 127):
        lane.read_entry(1, j)
        lane.read_entry(4, j)
    lane.latch(0x51)
    lane.counters()

    # a header written as soon as accesses are taken must still scan in time
    lane.reset(3)
    lane.emit("I 258")
    lane.write_entry(1, 64, 1, 0x33)
    lane.write_header(1, 0x61)
    lane.wait_scan(1)
    lane.latch(0x61)
    lane.counters()

    # RESET IN MID-TRAFFIC WITH A PAGE IN USE
    lane.load_page(6, pages[6], 0x66)
    lane.wait_scan(6)
    lane.latch(0x66)
    lane.emit("RX %x 4" % entry_offset(6, 0))
    lane.reset_state()
    for slot in range(8):
        lane.emit("U %d" % slot)
    lane.emit("R %x 0 3 1 %d" % (status_offset(6), LAT_ERR))
    lane.emit("I 300")
    lane.read_status(6)
    lane.counters()

    lane.emit("E")
    out.close()
    return checks.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
