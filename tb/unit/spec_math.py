import math
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
if ROOT not in sys.path:
    sys.path.insert(0, ROOT)

N = 2048
B = 64
MASK32 = 0xFFFFFFFF
PREFIX = {0: 128, 1: 256, 2: 512}
DRIFT_BITS = 18
DRIFT_FRACTION = 9


# OPERATORS
def asr(x, s):
    return x >> s


def rnd(x, s):
    return x if s == 0 else (x + (1 << (s - 1))) >> s


def sat(x, w):
    return max(-(1 << (w - 1)), min((1 << (w - 1)) - 1, x))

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
                 ("dalpha", 32), ("stage", 2), ("ranged", 1), ("drift", DRIFT_BITS)]
SIGNED_FIELDS = ("eps21", "drift")


def pack_record(record):
    word, position = 0, 0
    for name, width in RECORD_FIELDS:
        word |= (int(record.get(name, 0)) & ((1 << width) - 1)) << position
        position += width
    return word


def unpack_record(word):
    record, position = {}, 0
    for name, width in RECORD_FIELDS:
        value = (word >> position) & ((1 << width) - 1)
        record[name] = signed(value, width) if name in SIGNED_FIELDS else value
        position += width
    return record


# RECORD READ
STAGE_CAPS = (1 << 17, 1 << 20)


def record_read(record, t_start):
    """Slope extrapolated to t_start and the stage capped by the time since t_ref."""
    e = signed(t_start - record["t_ref"], 32)
    if e == -(1 << 31):
        return record["alpha"] & MASK32, 0
    alpha_x = (record["alpha"] + rnd(record.get("drift", 0) * e, DRIFT_FRACTION)) & MASK32
    if abs(e) >= STAGE_CAPS[1]:
        stage_x = 0
    elif abs(e) >= STAGE_CAPS[0]:
        stage_x = min(record["stage"], 1)
    else:
        stage_x = record["stage"]
    return alpha_x, stage_x


# LOOP UPDATE
RECIP = {code: round(2 ** 26 / (N + L)) for code, L in PREFIX.items()}


def loop_gains_word(g_a, g_f, g_d):
    return g_a | g_f << 4 | g_d << 8


def loop_update(record, request, g_a, g_f, g_d):
    """New record, phi_step and phi_slope of one commit.

    The request holds the sums and counts, stage (sets D), km, lprev and
    t_start. The record is the one the loop update reads.
    """
    n_step, n_slope = request["nstep"], request["nslope"]
    phi_slope = cordic(*norm(request["zslope_i"], request["zslope_q"])) if n_slope > 0 else 0
    phi_step = cordic(*norm(request["zstep_i"], request["zstep_q"])) if n_step > 0 else 0
    spacing = 8 << (3 * request["stage"])
    d_alpha = phi_slope * 1024 // spacing
    d_eps21 = rnd(phi_step * RECIP[request["lprev"]], 16)

    t_start = request["t_start"] & MASK32
    alpha_x, stage_x = record_read(record, t_start)
    elapsed = (t_start - record["t_ref"]) & MASK32
    eps21, drift = record["eps21"], record.get("drift", 0)
    new = dict(record)
    new["eps21"] = sat(eps21 + rnd(d_eps21, g_f), 24) if n_step > 0 else eps21
    new["alpha"] = (alpha_x + rnd(d_alpha, g_a)) & MASK32 if n_slope > 0 else alpha_x
    new["dalpha"] = (new["alpha"] - alpha_x) & MASK32
    new["theta_ref"] = (record["theta_ref"] + eps21 * elapsed - request["km"] * new["dalpha"]) & MASK32
    new["t_ref"] = t_start

    d_drift = asr(phi_slope * RECIP[request["lprev"]], 16)
    following = elapsed == N + PREFIX[request["lprev"]]
    take = following and g_d != 15 and spacing >= 64 and abs(phi_slope) < 1024 * spacing
    new["drift"] = sat(drift + rnd(d_drift, g_d), DRIFT_BITS) if take else drift

    stage = stage_x
    if n_slope == 0 and stage > 0:
        stage -= 1
    elif n_slope >= 16 and abs(phi_slope) < (1 << 18) and stage < 2:
        stage += 1
    elif abs(phi_slope) > (1 << 20) and stage > 0:
        stage -= 1
    new["stage"] = stage
    return new, phi_step, phi_slope


# RANGING WRITE
def ranging_advance(drift, lcode):
    return drift * ((1 << 5) + (1 << (1 + lcode)))


def ranging_write(old, t_start, lcode, tau, phi):
    """Record after a detection at symbol 7 starting at t_start, from the record found."""
    drift = old.get("drift", 0) if old["ranged"] else 0
    return {"theta_ref": 0, "t_ref": (t_start + N + PREFIX[lcode]) & MASK32,
            "eps21": rnd(phi, 1), "alpha": (-(B + tau) * (1 << 21) + ranging_advance(drift, lcode)) & MASK32,
            "dalpha": 0, "stage": 0, "ranged": 1, "drift": drift}


# HOST RECORD WORDS
# REC_THETA to REC_DRIFT, REC_FLAGS last, by word offset
def host_words(record):
    return {0: record["theta_ref"] & MASK32, 1: record["t_ref"] & MASK32, 2: record["eps21"] & MASK32,
            3: record["alpha"] & MASK32, 4: record["dalpha"] & MASK32, 6: record.get("drift", 0) & MASK32,
            5: record["ranged"] | record["stage"] << 1}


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
    alpha_x, _ = record_read(record, t_start)
    return (record["theta_ref"] + record["eps21"] * elapsed + k * alpha_x) & MASK32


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
