import math
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

from model.fixed import asr, rnd, sat  # noqa: E402

N = 2048
B = 64
MASK32 = 0xFFFFFFFF
PREFIX = {0: 128, 1: 256, 2: 512}

# TAG FIELDS
# name, width, in packed order from the low bits
TAG_FIELDS = [("frame", 16), ("symbol", 3), ("lcode", 2), ("page_valid", 1), ("ranging", 1),
              ("ranging_owner", 8), ("t_start", 32), ("win_shift", 10)]


def pack_tag(**fields):
    word, position = 0, 0
    for name, width in TAG_FIELDS:
        word |= (int(fields.get(name, 0)) & ((1 << width) - 1)) << position
        position += width
    return word


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# RECORDS
RECORD_FIELDS = [("theta_ref", 32), ("t_ref", 32), ("eps21", 24), ("alpha", 32),
                 ("dalpha", 32), ("stage", 2), ("ranged", 1)]


def pack_record(record):
    word, position = 0, 0
    for name, width in RECORD_FIELDS:
        word |= (int(record[name]) & ((1 << width) - 1)) << position
        position += width
    return word


def unpack_record(word):
    record, position = {}, 0
    for name, width in RECORD_FIELDS:
        value = (word >> position) & ((1 << width) - 1)
        record[name] = signed(value, width) if name == "eps21" else value
        position += width
    return record


# SINE TABLE
QUARTER = [round(32767 * math.sin(2 * math.pi * i / 4096)) for i in range(1024)]


def table_sine(idx):
    q, r = (idx >> 10) & 3, idx & 1023
    if q == 0:
        return QUARTER[r]
    if q == 1:
        return 32767 if r == 0 else QUARTER[1024 - r]
    if q == 2:
        return -QUARTER[r]
    return -(32767 if r == 0 else QUARTER[1024 - r])


def table_cosine(idx):
    return table_sine((idx + 1024) % 4096)


def phase_index(phase):
    return asr((phase & MASK32) + (1 << 19), 20) % 4096


# ROTATOR
def subcarrier(b):
    return b if b < 1024 else b - 2048


def minislot(b):
    return ((b >> 4) + 64) % 128


def rotator_phase(record, t_start, k):
    elapsed = (t_start - record["t_ref"]) & MASK32
    return (record["theta_ref"] + record["eps21"] * elapsed + k * record["alpha"]) & MASK32


def rotate(x_i, x_q, rho):
    idx = phase_index(rho)
    c, s = table_cosine(idx), table_sine(idx)
    return (sat(rnd(x_i * c + x_q * s, 15), 18), sat(rnd(x_q * c - x_i * s, 15), 18))


# BURST MAP SCAN
def scan(entries):
    """Owner, last and k_m of every minislot from (owned, owner) pairs."""
    by_owner = {}
    for j, (owned, owner) in enumerate(entries):
        if owned:
            by_owner.setdefault(owner, []).append(j)
    result = []
    for j, (owned, owner) in enumerate(entries):
        if not owned:
            result.append((0, 0, 0, 0))
            continue
        slots = by_owner[owner]
        km = -1024 + 8 * (min(slots) + max(slots) + 1)
        last_in_order = max(slots, key=lambda x: (x + 64) % 128)
        result.append((1, owner, int(j == last_in_order), km))
    return result


def map_entry_word(entry):
    owned, owner, last, km = entry
    if not owned:
        return 0
    return 1 << 20 | owner << 12 | last << 11 | (km & 0x7FF)


# CORDIC
ATAN = [round(math.atan(2.0 ** -i) * 2 ** 21 / math.pi) for i in range(20)]


def cordic(x, y):
    if x == 0 and y == 0:
        return 0
    if x < 0:
        z = (1 << 21) if y >= 0 else -(1 << 21)
        x, y = -x, -y
    else:
        z = 0
    for i in range(20):
        if y >= 0:
            x, y, z = x + asr(y, i), y - asr(x, i), z + ATAN[i]
        else:
            x, y, z = x - asr(y, i), y + asr(x, i), z - ATAN[i]
    return z


def norm(x, y):
    sh = max(0, max(abs(x), abs(y)).bit_length() - 17)
    return asr(x, sh), asr(y, sh)


def pilot_sign(b):
    return 1 if bin(b).count("1") % 2 == 0 else -1


class Checks:
    """Pass and fail tally for a generator's own cross-checks."""

    def __init__(self, name):
        self.name = name
        self.passed = 0
        self.failed = 0

    def check(self, good, message):
        if good:
            self.passed += 1
        else:
            self.failed += 1
            if self.failed <= 20:
                print("FAIL %s: %s" % (self.name, message))

    def close(self):
        print("%d passed, %d failed" % (self.passed, self.failed))
        return 1 if self.failed else 0


# LANE TIMING
def symbol_schedule(count, start_offset, prefix_at, latch):
    """Symbols that start within count samples after enable.

    prefix_at(nin) is PREFIX when sample nin arrives, latch(frame) the burst
    map's (ok, ranging, owner). T_s is the local index n of the symbol start.
    """
    symbols = []
    t_start, frame, symbol, lcode = 0, 0, 0, 0
    ok, ranging, owner = 0, 0, 0
    while t_start + start_offset < count:
        if symbol == 0:
            lcode = prefix_at(t_start + start_offset)
            ok, ranging, owner = latch(frame & 0xFFFF)
            ranging = int(bool(ok and ranging))
            owner = owner if ranging else 0
        symbols.append({"frame": frame & 0xFFFF, "symbol": symbol, "lcode": lcode, "L": PREFIX[lcode],
                        "page_valid": int(bool(ok)), "ranging": ranging, "ranging_owner": owner,
                        "t_start": t_start, "win_shift": 0})
        t_start += N + PREFIX[lcode]
        symbol += 1
        if symbol == 8:
            symbol, frame = 0, frame + 1
    return symbols


def tag_word(symbol, win_shift=0):
    fields = dict(symbol)
    fields["t_start"] = symbol["t_start"] & MASK32
    fields["win_shift"] = win_shift
    return pack_tag(**fields)
