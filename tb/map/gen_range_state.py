import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.timing import pack_tag  # noqa: E402
from model.state import Record, apply_ranging, cleared, pack_words, ranging_words  # noqa: E402

LANE = 1
DRIFT_EDGES = [-(1 << 17), (1 << 17) - 1, -1, 1, 53687, -53687]


def with_candidate(words, candidate):
    # The ranging record carries the candidate flag in bit 30 of word 1, which
    # ranging_words leaves at zero.
    return [words[0], words[1] | (candidate & 1) << 30] + words[2:]


def random_record(rng, ranged=None, drift=None):
    return Record(theta_ref=rng.getrandbits(32), t_ref=rng.getrandbits(32),
                  eps21=rng.randint(-(1 << 23), (1 << 23) - 1), alpha=rng.getrandbits(32),
                  dalpha=rng.getrandbits(32), stage=rng.randint(0, 3),
                  ranged=rng.randint(0, 1) if ranged is None else ranged,
                  drift=rng.randint(-(1 << 17), (1 << 17) - 1) if drift is None else drift)


def record_hex(record):
    return "%044x" % record.pack()


def read_words(record):
    drift = record.drift & 0x3FFFF
    return [record.theta_ref, record.t_ref, record.eps21 & 0xFFFFFFFF, record.alpha, record.dalpha,
            record.flags(), drift | (0xFFFC0000 if drift >> 17 else 0)]


class Ops:
    def __init__(self, rng):
        self.rng = rng
        self.records = {}
        self.lines = []
        self.frame = 0x1230
        self.t_start = rng.getrandbits(32)

    def record(self, m):
        return self.records.get(m, Record())

    def stage(self, m, record):
        # staged words, REC_DRIFT with junk above bit 17
        words = [record.theta_ref, record.t_ref, record.eps21 & 0xFFFFFFFF, record.alpha, record.dalpha]
        for n, word in enumerate(words):
            self.lines.append("HW %x %x %x 0" % (m, n, word & 0xFFFFFFFF))
        junk = self.rng.getrandbits(14) << 18
        self.lines.append("HW %x 6 %x 0" % (m, (record.drift & 0x3FFFF) | junk))

    def host_write(self, m, record):
        self.stage(m, record)
        self.lines.append("HW %x 5 %x 0" % (m, record.flags()))
        self.records[m] = record

    def host_read(self, m):
        for n, word in enumerate(read_words(self.record(m))):
            self.lines.append("HR %x %x %x 0" % (m, n, word))

    def rotator_read(self, m):
        self.lines.append("RD %x %s" % (m, record_hex(self.record(m))))

    def check(self, m):
        self.rotator_read(m)
        self.host_read(m)

    def ranging(self, owner, lcode, found=1, candidate=1, tau=None, phi=None, early=False):
        # queues a result and returns the symbol 7 line, the result and t_next;
        # early adds symbols 0 to 6, which must not apply it
        rng = self.rng
        tau = rng.randint(-64, 447) if tau is None else tau
        phi = rng.randint(-(1 << 21), (1 << 21) - 1) if phi is None else phi
        result = {"detected": found, "candidate": candidate, "tau_hat": tau,
                  "lm_max": rng.randint(-2000, 2000), "phi_p": phi}
        self.lines.append("RR %x %x %x %x %x %x %x" % (self.frame, owner, found, tau & 0x3FF,
                                                      result["lm_max"] & 0xFFFF, phi & 0xFFFFFF, candidate))
        symbol = 2048 + (128 << lcode)
        tag = dict(frame=self.frame, symbol=7, lcode=lcode, page_valid=1, ranging=1, ranging_owner=owner,
                   t_start=(self.t_start + 7 * symbol) & 0xFFFFFFFF, win_shift=tau)
        if early:
            for s in range(7):
                self.lines.append("SD %019x 0" % pack_tag(dict(tag, symbol=s, t_start=(self.t_start + s * symbol)
                                                               & 0xFFFFFFFF)))
        words = with_candidate(ranging_words(LANE, self.frame, owner, result), candidate)
        t_next = (tag["t_start"] + symbol) & 0xFFFFFFFF
        self.t_start = (self.t_start + 8 * symbol) & 0xFFFFFFFF
        self.frame += 1
        return "%019x 1 %032x" % (pack_tag(tag), pack_words(words)), result, t_next

    def timed(self, events):
        # (clock, line) pairs, each line starting its action at that clock
        clock = min(at for at, _ in events)
        for at, line in sorted(events, key=lambda event: event[0]):
            if at > clock:
                self.lines.append("W %x" % (at - clock))
                clock = at
            self.lines.append(line)
        self.lines.append("JOIN")


def main(folder, seed=1):
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    ops = Ops(rng)
    lines = ops.lines

    # refused during the clear, then every record unranged
    lines.append("HR 0 5 0 1")
    lines.append("CL")
    modems = rng.sample(range(256), 40)
    for m in modems[:4]:
        lines.append("HS %x" % m)
        lines.append("HR %x 5 0 0" % m)
        lines.append("HR %x 6 0 0" % m)

    # host writes and both read paths, drift at its edges
    for n, m in enumerate(modems[:16]):
        ops.host_write(m, random_record(rng, drift=DRIFT_EDGES[n] if n < len(DRIFT_EDGES) else None))
    for m in modems[:16]:
        ops.check(m)

    # snapshots that a loop write meets at every offset
    m = modems[0]
    for offset in range(10):
        new = random_record(rng)
        lines.append("SX %x %x %s %s" % (m, offset, record_hex(ops.record(m)), record_hex(new)))
        ops.records[m] = new
    ops.host_read(m)
    lines.append("HW 0 7 0 1")
    lines.append("HR 0 7 0 1")
    lines.append("HW 100 0 0 1")

    # loop commits, with a host write to the locked record in between
    for n, m in enumerate(modems[:6]):
        lines.append("CR %x" % m)
        ops.rotator_read(m)
        lines.append("HZ %x" % (n + 1))
        lines.append("LR %x %s" % (m, record_hex(ops.record(m))))
        if n % 2:
            host = random_record(rng)
            ops.host_write(m, host)
            loop = random_record(rng)
            lines.append("LW %x %s" % (m, record_hex(loop)))
            lines.append("LA")
            ops.records[m] = host
        else:
            loop = random_record(rng)
            lines.append("LW %x %s" % (m, record_hex(loop)))
            lines.append("LA")
            ops.records[m] = loop
        ops.rotator_read(m)
        lines.append("HZ %x" % (n + 1))
        ops.host_read(m)

    # reads racing a loop write are either wholly old or wholly new
    for offset in range(5):
        m = modems[6 + offset]
        old = ops.record(m)
        new = random_record(rng)
        lines.append("LR %x %s" % (m, record_hex(old)))
        lines.append("RX %x %x %s %s" % (m, offset, record_hex(old), record_hex(new)))
        ops.records[m] = new
        ops.rotator_read(m)

    # ranging results: found, candidate without detection, missed, each angle
    # nonzero, so that a record without a detection must not show it
    cases = [(1, 1, -30, 0x1F0000), (0, 1, 12, 0x0ABCDE), (1, 1, 200, -0x200000), (1, 1, -64, 0x7FFFF),
             (0, 0, -5, -0x54321)]
    for n, (found, candidate, tau, phi) in enumerate(cases):
        owner = modems[12 + n % 4]
        lcode = n % 3
        line, result, t_next = ops.ranging(owner, lcode, found, candidate, tau, phi, early=True)
        lines.append("SD " + line)
        ops.records[owner] = apply_ranging(ops.record(owner), result, t_next, lcode)
        ops.check(owner)

    # a ranged record keeps its drift and walks the slope at every prefix,
    # an unranged one starts from zero
    for lcode in range(3):
        for ranged in (0, 1):
            for drift in (DRIFT_EDGES[lcode * 2 + ranged], rng.randint(-(1 << 17), (1 << 17) - 1)):
                m = modems[16 + lcode * 2 + ranged]
                ops.host_write(m, random_record(rng, ranged=ranged, drift=drift))
                line, result, t_next = ops.ranging(m, lcode)
                lines.append("SD " + line)
                ops.records[m] = apply_ranging(ops.record(m), result, t_next, lcode)
                ops.check(m)

    # a ranging result and a loop commit to one record: lu_rd at clock 0, the
    # result at k and the loop write at w. The result reads the record before
    # the loop only when it is not later than lu_rd.
    for k, w in [(0, 16), (1, 8), (2, 8), (5, 8), (8, 8), (9, 8), (10, 8), (11, 8), (-1, 16), (-3, 16)]:
        m = modems[22]
        old = random_record(rng, ranged=rng.randint(0, 1))
        ops.host_write(m, old)
        lcode = rng.randint(0, 2)
        line, result, t_next = ops.ranging(m, lcode)
        loop = random_record(rng, ranged=1)
        if k <= 0:
            first = apply_ranging(old, result, t_next, lcode)
            read, final = first, loop
        else:
            read, final = old, apply_ranging(loop, result, t_next, lcode)
        ops.timed([(0, "LRB %x %s" % (m, record_hex(read))), (k, "SDB " + line),
                   (w, "LWB %x %s" % (m, record_hex(loop)))])
        ops.records[m] = final
        ops.check(m)

    # a ranging result and a host commit: REC_FLAGS requested at clock 0 and
    # queued at 1, the result at k. The earlier one is written first, the
    # result first on a tie.
    for k in [-2, -1, 0, 1, 2, 3, 5]:
        m = modems[23]
        old = random_record(rng, ranged=rng.randint(0, 1))
        ops.host_write(m, old)
        lcode = rng.randint(0, 2)
        line, result, t_next = ops.ranging(m, lcode)
        host = random_record(rng, ranged=rng.randint(0, 1))
        ops.stage(m, host)
        if k <= 1:
            final = host
        else:
            final = apply_ranging(host, result, t_next, lcode)
        ops.timed([(0, "HWB %x 5 %x" % (m, host.flags())), (k, "SDB " + line)])
        ops.records[m] = final
        ops.check(m)

    # both behind a loop commit: lu_rd at 0, REC_FLAGS requested at h, the
    # result at r and the loop write at 20
    for h, r in [(2, 1), (2, 3), (2, 4), (5, 2), (1, 6)]:
        m = modems[24]
        old = random_record(rng, ranged=1)
        ops.host_write(m, old)
        lcode = rng.randint(0, 2)
        line, result, t_next = ops.ranging(m, lcode)
        host = random_record(rng, ranged=rng.randint(0, 1))
        ops.stage(m, host)
        loop = random_record(rng, ranged=rng.randint(0, 1))
        if r <= h + 1:
            final = host
        else:
            final = apply_ranging(host, result, t_next, lcode)
        ops.timed([(0, "LRB %x %s" % (m, record_hex(old))), (h, "HWB %x 5 %x" % (m, host.flags())),
                   (r, "SDB " + line), (20, "LWB %x %s" % (m, record_hex(loop)))])
        ops.records[m] = final
        ops.check(m)

    # a host commit and a loop read of one record: REC_FLAGS requested at 0,
    # lu_rd at k. A host commit queued in the clock of lu_rd or later follows
    # the loop commit.
    for k in [-1, 0, 1, 2, 3]:
        m = modems[25]
        old = random_record(rng)
        ops.host_write(m, old)
        host = random_record(rng)
        ops.stage(m, host)
        loop = random_record(rng)
        if k <= 1:
            read, final = old, host
        else:
            read, final = host, loop
        ops.timed([(0, "HWB %x 5 %x" % (m, host.flags())), (k, "LRB %x %s" % (m, record_hex(read))),
                   (k + 16, "LWB %x %s" % (m, record_hex(loop)))])
        ops.records[m] = final
        ops.check(m)

    # rotator reads around a ranging write see the record wholly before or after it
    for k in range(8):
        m = modems[26]
        old = random_record(rng, ranged=1)
        ops.host_write(m, old)
        lcode = k % 3
        line, result, t_next = ops.ranging(m, lcode)
        new = apply_ranging(old, result, t_next, lcode)
        ops.timed([(0, "SDB " + line), (k, "RDB %x %s %s" % (m, record_hex(old), record_hex(new)))])
        ops.records[m] = new
        ops.check(m)

    # a result whose frame has passed is dropped
    lines.append("RR %x %x 1 5 0 100 1" % (ops.frame - 3, modems[0]))
    tag = dict(frame=ops.frame, symbol=7, lcode=0, page_valid=1, ranging=1, ranging_owner=modems[0],
               t_start=0, win_shift=0)
    lines.append("SD %019x 0" % pack_tag(tag))
    result = {"detected": 1, "tau_hat": 40, "lm_max": 77, "phi_p": 0x1234}
    lines.append("RR %x %x 1 %x %x %x 1" % (ops.frame + 1, modems[0], 40, 77, 0x1234))
    tag = dict(tag, frame=ops.frame + 1, t_start=0x100)
    words = with_candidate(ranging_words(LANE, ops.frame + 1, modems[0], result), 1)
    lines.append("SD %019x 1 %032x" % (pack_tag(tag), pack_words(words)))
    ops.records[modems[0]] = apply_ranging(ops.record(modems[0]), result, 0x100 + 2048 + 128, 0)
    ops.rotator_read(modems[0])
    lines.append("HC")
    lines.append("HZ 0")

    # reset in the middle of a loop commit
    lines.append("LR %x %s" % (modems[1], record_hex(ops.record(modems[1]))))
    lines.append("RST")
    lines.append("HR %x 5 0 1" % modems[1])
    lines.append("CL")
    for m in modems[:3] + modems[16:22]:
        ops.records[m] = cleared(ops.record(m))
        ops.check(m)

    with open(os.path.join(folder, "ops.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
