import os
import random
import sys

from spec_math import MASK32, N, PREFIX, Checks, pack_record, ranging_write

SEED = 23
LANE = 2
ALL_WORDS = 0x7F
DRIFT = [0, 1, -1, 53687, -53687, (1 << 17) - 1, -(1 << 17)]


def signed_drift(value):
    value &= 0x3FFFF
    return value - (1 << 18) if value >> 17 else value


def random_record(rng, ranged=1, drift=None):
    if drift is None:
        drift = rng.choice(DRIFT) if rng.random() < 0.3 else rng.randrange(-(1 << 17), 1 << 17)
    return {"theta_ref": rng.getrandbits(32), "t_ref": rng.getrandbits(32),
            "eps21": rng.randrange(-(1 << 23), 1 << 23), "alpha": rng.getrandbits(32),
            "dalpha": rng.getrandbits(32), "stage": rng.randrange(3), "ranged": ranged, "drift": drift}


def result_words(frame, owner, detected, candidate, tau, lm, phi):
    word0 = 2 << 28 | LANE << 26 | 7 << 23 | owner << 15 | (frame & 0x7FFF)
    word1 = detected << 31 | candidate << 30 | (tau & 0x3FF) << 16 | (lm & 0xFFFF)
    word2 = ((phi + 1) >> 1) & MASK32 if detected else 0
    word3 = phi & MASK32 if detected else 0
    return word0 | word1 << 32 | word2 << 64 | word3 << 96


class Script:
    def __init__(self, out, checks):
        self.out = out
        self.checks = checks
        self.records = {}

    def emit(self, line):
        self.out.write(line + "\n")

    def rec(self, m, mask=ALL_WORDS):
        self.emit("REC %d %044x %x" % (m, pack_record(self.records[m]), mask))

    def rot(self, m):
        self.emit("ROT %d %044x" % (m, pack_record(self.records[m])))

    def set(self, m, record):
        self.records[m] = record
        self.emit("SET %d %044x" % (m, pack_record(record)))

    def loop(self, m, new, hold):
        old = self.records[m]
        self.records[m] = new
        self.emit("LOOP %d %044x %044x %d" % (m, pack_record(old), pack_record(new), hold))

    def ranging(self, frame, owner, detected, tau, lm, phi, candidate=None):
        if candidate is None:
            candidate = detected
        self.emit("RR %d %d %d %d %d %d %d" % (frame, owner, detected, candidate, tau & 0x3FF, lm & 0xFFFF,
                                                 phi & 0xFFFFFF))

    def symbol_done(self, frame, symbol, lcode, t_start, result=None):
        if result is None:
            self.emit("SD %d %d %d %d 0" % (frame, symbol, lcode, t_start))
        else:
            self.emit("SD %d %d %d %d 1 %032x" % (frame, symbol, lcode, t_start, result))

    def apply(self, m, frame, lcode, t_start, detected, tau, lm, phi, candidate=None):
        """Ranging result applied at symbol 7 to the record as it stands."""
        if candidate is None:
            candidate = detected
        words = result_words(frame, m, detected, candidate, tau, lm, phi)
        if detected:
            self.records[m] = ranging_write(self.records[m], t_start, lcode, tau, phi)
        self.symbol_done(frame, 7, lcode, t_start, words)


def main(folder):
    rng = random.Random(SEED)
    checks = Checks("gen_range_state")
    os.makedirs(folder, exist_ok=True)
    out = open(os.path.join(folder, "stimulus.txt"), "w")
    s = Script(out, checks)

    # the advance is the walk over the frame's eight symbols, exact in drift units
    for lcode, L in PREFIX.items():
        checks.check(8 * (N + L) == ((1 << 5) + (1 << (1 + lcode))) << 9,
                     "8 (N + L) / 2^9 differs from 2^5 + 2^(1+c) at prefix code %d" % lcode)
    checks.check(round(50e-6 * (1 << 21) * (1 << 9)) == 53687 and (122e-6 * (1 << 30)) < (1 << 17),
                 "50 ppm is not 53,687 drift units, or 122 ppm does not fit 18 bits")

    # POST-RESET CLEAR
    s.emit("X 3")
    s.emit("HR 0 0 0 1")
    s.emit("HW 9 5 1 1")
    s.emit("CLEAR 256")
    for m in range(256):
        s.emit("FLAGS %d 0" % m)
    s.emit("HZ 0")

    # HOST WRITES AND SNAPSHOTS
    for m in [0, 1, 77, 128, 254, 255] + rng.sample(range(2, 254), 20):
        s.set(m, random_record(rng, rng.randrange(2)))
    for m in sorted(s.records):
        s.rec(m)
        s.rot(m)

    # a staged word is not visible before REC_FLAGS
    record = dict(s.records[77])
    s.emit("HW 77 0 deadbeef 0")
    s.emit("HW 77 3 12345678 0")
    s.emit("HW 77 6 %x 0" % ((record["drift"] ^ 0x2AAAA) & 0x3FFFF))
    s.rec(77)
    s.rot(77)
    s.emit("HW 77 1 %x 0" % record["t_ref"])
    s.emit("HW 77 2 %x 0" % (record["eps21"] & 0xFFFFFF))
    s.emit("HW 77 4 %x 0" % record["dalpha"])
    s.emit("HW 77 5 %x 0" % (record["ranged"] | record["stage"] << 1))
    record["theta_ref"], record["alpha"] = 0xDEADBEEF, 0x12345678
    record["drift"] = signed_drift(record["drift"] ^ 0x2AAAA)
    s.records[77] = record
    s.rec(77)
    s.rot(77)

    # REC_DRIFT takes bits 17:0 of the write and reads back sign-extended
    for m, written, drift in ((14, 0xABCDE123, 0x1E123), (15, 0x5552AAAA, 0x2AAAA - (1 << 18)),
                              (16, 0x00020000, -(1 << 17)), (17, 0xFFFDFFFF, (1 << 17) - 1),
                              (18, 0xFFFFFFFF, -1), (19, 0, 0)):
        record = random_record(rng)
        s.set(m, record)
        s.emit("HW %d 6 %x 0" % (m, written))
        s.emit("HW %d 5 %x 0" % (m, record["ranged"] | record["stage"] << 1))
        record = dict(record, drift=drift)
        s.records[m] = record
        s.emit("HR %d 0 %x 0" % (m, record["theta_ref"]))
        s.emit("HR %d 6 %x 0" % (m, drift & MASK32))
        s.rot(m)

    # eps21 reads back sign-extended, and undefined offsets are refused
    s.set(12, dict(random_record(rng), eps21=-(1 << 23)))
    s.emit("HR 12 0 %x 0" % s.records[12]["theta_ref"])
    s.emit("HR 12 2 ff800000 0")
    s.set(13, dict(random_record(rng), eps21=(1 << 23) - 1))
    s.emit("HR 13 0 %x 0" % s.records[13]["theta_ref"])
    s.emit("HR 13 2 7fffff 0")
    s.emit("HR 40 7 0 1")
    s.emit("HW 40 7 0 1")
    s.emit("HRAW 2000 0 1")
    s.emit("HRAW e004 0 1")

    # the snapshot holds while the record changes
    s.set(90, random_record(rng))
    snapshot = s.records[90]
    s.emit("HR 90 0 %x 0" % snapshot["theta_ref"])
    s.loop(90, random_record(rng), 4)
    s.emit("HR 90 1 %x 0" % snapshot["t_ref"])
    s.emit("HR 90 3 %x 0" % snapshot["alpha"])
    s.emit("HR 90 5 %x 0" % (snapshot["ranged"] | snapshot["stage"] << 1))
    s.emit("HR 90 6 %x 0" % (snapshot["drift"] & MASK32))
    s.rec(90)

    # LOOP COMMITS
    for m in (0, 1, 77, 255):
        for hold in (0, 3, 9):
            s.loop(m, random_record(rng, rng.randrange(2)), hold)
            s.rot(m)
        s.rec(m)

    # a host write during the loop's lock lands after the loop commit
    for delay in (0, 1, 2, 5, 12):
        m = 100 + delay
        s.set(m, random_record(rng))
        old, new, host = s.records[m], random_record(rng), random_record(rng)
        s.emit("LOOPSET %d %044x %044x 16 %d %044x" % (m, pack_record(old), pack_record(new), delay,
                                                        pack_record(host)))
        s.records[m] = host
        s.rec(m)
        s.rot(m)

    # staged upper words for another record right behind a commit that waits for the lock
    for hold in (12, 20, 30):
        m, m2 = 110 + hold % 7, 120 + hold % 5
        s.set(m, random_record(rng))
        s.set(m2, random_record(rng))
        old, new, host, other = s.records[m], random_record(rng), random_record(rng), random_record(rng)
        s.emit("LOOPSET2 %d %044x %044x %d 0 %044x %d %044x" % (m, pack_record(old), pack_record(new), hold,
                                                              pack_record(host), m2, pack_record(other)))
        s.records[m], s.records[m2] = host, other
        s.rec(m)
        s.rec(m2)
        s.rot(m)

    # a host commit queued before the loop read is seen by the loop
    m = 150
    s.set(m, random_record(rng))
    host = random_record(rng)
    new = random_record(rng)
    s.emit("SETLOOP %d %044x %044x %044x" % (m, pack_record(host), pack_record(host), pack_record(new)))
    s.records[m] = new
    s.rec(m)

    # reads that race a loop write see the whole old or the whole new record
    for n in range(6):
        m = 160 + n
        s.set(m, random_record(rng))
        new = random_record(rng)
        s.emit("RACE %d %044x %044x %d" % (m, pack_record(s.records[m]), pack_record(new), n))
        s.records[m] = new
        s.rec(m)

    # commits every 64 clocks with rotator reads in between
    s.emit("STREAM 200 64")

    # PENDING MARKS AND HAZARDS
    s.set(30, random_record(rng))
    s.set(31, random_record(rng))
    s.emit("HZK")
    s.emit("CR 30")
    s.rot(31)
    s.emit("HZ 0")
    s.rot(30)
    s.emit("HZ 1")
    s.rot(30)
    s.emit("HZ 2")
    s.loop(30, random_record(rng), 2)
    s.rot(30)
    s.emit("HZ 2")
    for m in (30, 31, 32):
        s.records.setdefault(m, None)
    s.set(32, random_record(rng))
    for m in (30, 31, 32):
        s.emit("CR %d" % m)
    s.rot(32)
    s.rot(31)
    s.emit("HZ 4")
    s.loop(31, random_record(rng), 1)
    s.rot(31)
    s.rot(32)
    s.emit("HZ 5")
    s.loop(30, random_record(rng), 1)
    s.loop(32, random_record(rng), 1)
    s.rot(30)
    s.rot(32)
    s.emit("HZ 5")

    # a mark for one modem twice needs both commits
    s.emit("CR 33")
    s.emit("CR 33")
    s.set(33, random_record(rng))
    s.loop(33, random_record(rng), 1)
    s.rot(33)
    s.emit("HZ 6")
    s.loop(33, random_record(rng), 1)
    s.rot(33)
    s.emit("HZ 6")

    # a hazard in the clock of a clear counts in the new value
    s.emit("CR 31")
    s.emit("HZKROT 31 %044x" % pack_record(s.records[31]))
    s.emit("HZ 1")
    s.loop(31, random_record(rng), 1)

    # RANGING RESULTS
    s.set(7, random_record(rng, 0))
    # found, found, found, found, candidate without confirmation, no candidate
    cases = [(0x0101, 7, 1, 1, 0, 0, 30000, 0xFFFFF000, 0),
             (0x0102, 7, 1, 1, -64, -300, -12345, 0x10, 1),
             (0x0103, 7, 1, 1, 447, -1, (1 << 21) + 115000, 0x7FFFFFF0, 2),
             (0x8104, 7, 1, 1, -1, 12, -(1 << 21) - 115001, 5, 1),
             (0x0105, 8, 0, 1, 17, -330, 0, 0x1000, 0),
             (0x0106, 8, 0, 0, -40, -900, 0, 0x2000, 2)]
    for frame, owner, detected, candidate, tau, lm, phi, t_start, lcode in cases:
        s.records.setdefault(owner, random_record(rng))
        if owner == 8 and frame == 0x0105:
            s.set(8, random_record(rng))
        s.ranging(frame, owner, detected, tau, lm, phi, candidate)
        for symbol in range(7):
            s.symbol_done(frame, symbol, lcode, t_start - (7 - symbol) * 2300)
        s.symbol_done(frame - 1, 7, lcode, t_start - 18000)
        s.apply(owner, frame, lcode, t_start, detected, tau, lm, phi, candidate)
        s.rec(owner)
        s.rot(owner)

    # two queued, applied in order, and a third dropped while two wait
    s.ranging(0x0200, 40, 1, 10, 100, 2000)
    s.ranging(0x0201, 41, 1, -10, 100, -2000)
    s.ranging(0x0202, 42, 1, 20, 100, 4000)
    s.set(40, random_record(rng))
    s.set(41, random_record(rng))
    s.set(42, random_record(rng))
    s.apply(40, 0x0200, 1, 5000, 1, 10, 100, 2000)
    s.apply(41, 0x0201, 1, 7000, 1, -10, 100, -2000)
    s.symbol_done(0x0202, 7, 1, 9000)
    s.rec(40)
    s.rec(41)
    s.rec(42)

    # a head whose frame has passed is dropped without a result
    s.set(43, random_record(rng))
    s.ranging(0x0300, 43, 1, 5, 5, 5)
    s.symbol_done(0x0301, 7, 0, 1000)
    s.symbol_done(0x0300, 7, 0, 1000)
    s.rec(43)

    # a ranging result during the loop's lock lands after the loop commit and
    # takes ranged and drift from it
    s.set(44, random_record(rng, 0, 12345))
    s.ranging(0x0400, 44, 1, 33, 7, 77777)
    new = random_record(rng, 1, -53687)
    words = result_words(0x0400, 44, 1, 1, 33, 7, 77777)
    s.emit("LOOPSD %d %044x %044x 16 3 %d 7 2 %d %032x" % (44, pack_record(s.records[44]),
                                                            pack_record(new), 0x0400, 123456, words))
    s.records[44] = ranging_write(new, 123456, 2, 33, 77777)
    s.rec(44)

    # the drift kept with the frame's walk at every prefix, from ranged and unranged records
    frame = 0x0600
    advanced = {(lcode, ranged): 0 for lcode in range(3) for ranged in (0, 1)}
    for lcode in range(3):
        for ranged in (0, 1):
            for drift in DRIFT + [rng.randrange(-(1 << 17), 1 << 17)]:
                m = rng.randrange(60, 100)
                s.set(m, random_record(rng, ranged, drift))
                tau = rng.choice([-512, -64, -1, 0, 1, 63, 200, 511, rng.randrange(-512, 512)])
                phi = rng.randrange(-(1 << 21) - 115000, (1 << 21) + 115000)
                t_start = rng.getrandbits(32)
                lm = rng.randrange(-(1 << 15), 1 << 15)
                s.ranging(frame, m, 1, tau, lm, phi)
                words = result_words(frame, m, 1, 1, tau, lm, phi)
                s.records[m] = ranging_write(s.records[m], t_start, lcode, tau, phi)
                advanced[lcode, ranged] += s.records[m]["drift"] != 0
                s.symbol_done(frame, 7, lcode, t_start, words)
                s.rec(m)
                s.rot(m)
                frame += 1

    for lcode in range(3):
        checks.check(advanced[lcode, 1] > 0 and advanced[lcode, 0] == 0,
                     "ranging writes at prefix code %d keep %d drifts of ranged and %d of unranged records"
                     % (lcode, advanced[lcode, 1], advanced[lcode, 0]))

    # a loop commit between the queued result and symbol 7 is seen by the ranging write
    for ranged in (0, 1):
        m = 45 + ranged
        s.set(m, random_record(rng, ranged, 999))
        s.ranging(frame, m, 1, -20, 5, -3000)
        s.loop(m, random_record(rng, 1 - ranged, -77777), 2)
        s.apply(m, frame, 1, 40000, 1, -20, 5, -3000)
        s.rec(m)
        frame += 1

    # a host commit queued behind the loop's lock before the ranging result:
    # loop, host, then the ranging write from the host's record
    for lcode, host_ranged in ((0, 1), (2, 0), (1, 1)):
        m = 47 + lcode
        s.set(m, random_record(rng, 1, 5))
        old, new = s.records[m], random_record(rng, 1 - host_ranged, 7)
        host = random_record(rng, host_ranged, rng.choice([53687, -53687, (1 << 17) - 1]))
        t_start = rng.getrandbits(32)
        s.ranging(frame, m, 1, 100, 9, 4321)
        words = result_words(frame, m, 1, 1, 100, 9, 4321)
        s.emit("LOOPSETSD %d %044x %044x 40 %044x %d %d %d %032x" % (
            m, pack_record(old), pack_record(new), pack_record(host), frame, lcode, t_start, words))
        s.records[m] = ranging_write(host, t_start, lcode, 100, 4321)
        s.rec(m)
        s.rot(m)
        frame += 1

    # the ranging result during the loop's lock, then a host commit: loop,
    # ranging, host, so the host's record stands
    for lcode in range(3):
        m = 50 + lcode
        s.set(m, random_record(rng, 1, -5))
        old, new = s.records[m], random_record(rng, 1, 8)
        host = random_record(rng, 1, -40000)
        s.ranging(frame, m, 1, -30, 9, -4321)
        words = result_words(frame, m, 1, 1, -30, 9, -4321)
        s.emit("LOOPSDSET %d %044x %044x 20 %044x %d %d %d %032x" % (
            m, pack_record(old), pack_record(new), pack_record(host), frame, lcode, rng.getrandbits(32), words))
        s.records[m] = host
        s.rec(m)
        frame += 1

    # a host commit and the ranging result a few clocks apart, either way round
    for offset in range(-6, 7):
        m = 53
        s.set(m, random_record(rng, 1, 11111))
        host = random_record(rng, 1, -22222)
        lcode = offset % 3
        t_start = rng.getrandbits(32)
        s.ranging(frame, m, 1, 44, 9, 100000)
        words = result_words(frame, m, 1, 1, 44, 9, 100000)
        host_first = ranging_write(host, t_start, lcode, 44, 100000)
        s.emit("SETSD %d %044x %d %d %d %d %032x %044x %d" % (
            m, pack_record(host), offset, frame, lcode, t_start, words, pack_record(host_first),
            int(abs(offset) >= 4)))
        frame += 1

    # a loop read just after the ranging result sees the record before or after the ranging write
    for delay in range(4):
        m = 54
        s.set(m, random_record(rng, 1, -3333))
        t_start = rng.getrandbits(32)
        s.ranging(frame, m, 1, 7, 9, 1000)
        words = result_words(frame, m, 1, 1, 7, 9, 1000)
        after = ranging_write(s.records[m], t_start, 0, 7, 1000)
        new = random_record(rng, 1, 4444)
        s.emit("SDLOOP %d %044x %044x %044x %d %d %d %032x" % (
            m, pack_record(s.records[m]), pack_record(after), pack_record(new), delay, frame, t_start, words))
        s.records[m] = new
        s.rec(m)
        frame += 1

    # RESET IN MID-TRAFFIC
    # A loop commit between read and write, a queued ranging result and a
    # host commit are all in flight when the reset comes.
    s.set(50, random_record(rng))
    s.set(51, random_record(rng))
    s.ranging(0x0500, 52, 1, 1, 1, 1)
    s.emit("CR 51")
    s.emit("RESETMID 50 %044x 51 4" % pack_record(s.records[50]))
    s.emit("HR 0 0 0 1")
    s.emit("CLEAR 256")
    for m in (50, 51, 52, 0, 255):
        s.emit("FLAGS %d 0" % m)
    s.symbol_done(0x0500, 7, 0, 1000)
    s.emit("HZ 0")
    s.set(51, random_record(rng))
    s.rot(51)
    s.emit("HZ 0")
    s.rec(51)

    s.emit("E")
    out.close()
    return checks.close()


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
