MINISLOTS = 128
SLOTS = 8

EMPTY, SCANNING, COMPLETE, IN_USE = 0, 1, 2, 3


def processing_position(j):
    return (j + 64) % MINISLOTS


def km_of(j_min, j_max):
    return -1024 + 8 * (j_min + j_max + 1)


def scan_page(entries):
    span = {}
    for j, (owned, owner) in enumerate(entries):
        if not owned:
            continue
        q = processing_position(j)
        low, high, last_q = span.get(owner, (j, j, q))
        span[owner] = (min(low, j), max(high, j), max(last_q, q))

    scanned = []
    for j, (owned, owner) in enumerate(entries):
        if not owned:
            scanned.append((0, 0, 0, 0))
            continue
        low, high, last_q = span[owner]
        scanned.append((1, owner, int(processing_position(j) == last_q), km_of(low, high)))
    return scanned


def entry_word(entry):
    owned, owner, last, km = entry
    if not owned:
        return 0
    return 1 << 20 | (owner & 0xFF) << 12 | (last & 1) << 11 | (km & 0x7FF)


class Page:
    def __init__(self):
        self.state = EMPTY
        self.entries = [(0, 0)] * MINISLOTS
        self.frame = 0
        self.ranging = 0
        self.owner = 0
        self.scanned = None

    def header_word(self):
        return (self.frame & 0xFFFF) | (self.ranging & 1) << 16 | (self.owner & 0xFF) << 24


class BurstMap:
    """Host-side behaviour of one lane's page slots. A scan completes at once."""

    def __init__(self):
        self.pages = [Page() for _ in range(SLOTS)]
        self.late_map = 0
        self.map_busy = 0

    def write_entry(self, slot, j, word):
        page = self.pages[slot]
        if page.state in (SCANNING, IN_USE):
            self.map_busy += 1
            return False
        entries = list(page.entries)
        entries[j] = ((word >> 8) & 1, word & 0xFF)
        page.entries = entries
        page.state = EMPTY
        page.scanned = None
        return True

    def write_header(self, slot, word):
        page = self.pages[slot]
        if page.state in (SCANNING, IN_USE):
            self.map_busy += 1
            return False
        page.frame = word & 0xFFFF
        page.ranging = (word >> 16) & 1
        page.owner = (word >> 24) & 0xFF
        page.state = SCANNING
        return True

    def finish_scan(self, slot):
        page = self.pages[slot]
        page.scanned = scan_page(page.entries)
        page.state = COMPLETE

    def read_entry(self, slot, j):
        owned, owner = self.pages[slot].entries[j]
        return owned << 8 | owner

    def latch(self, frame):
        page = self.pages[frame % SLOTS]
        ok = page.state == COMPLETE and page.frame == frame & 0xFFFF
        if not ok:
            self.late_map += 1
            return False, 0, 0
        page.state = IN_USE
        return True, page.ranging, page.owner if page.ranging else 0

    def release(self, slot):
        page = self.pages[slot]
        if page.state == IN_USE:
            page.state = COMPLETE
