import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", ".."))

from model.timing import pack_tag  # noqa: E402
from model.state import Record, apply_ranging, pack_words, ranging_words  # noqa: E402

LANE = 1


def with_candidate(words, candidate):
    # The ranging record carries the candidate flag in bit 30 of word 1, which
    # ranging_words leaves at zero.
    return [words[0], words[1] | (candidate & 1) << 30] + words[2:]


def random_record(rng):
    return Record(theta_ref=rng.getrandbits(32), t_ref=rng.getrandbits(32),
                  eps21=rng.randint(-(1 << 23), (1 << 23) - 1), alpha=rng.getrandbits(32),
                  dalpha=rng.getrandbits(32), stage=rng.randint(0, 3), ranged=rng.randint(0, 1))


class Ops:
    def __init__(self):
        self.records = {}
        self.lines = []

    def record(self, m):
        return self.records.get(m, Record())

    def host_write(self, m, record):
        words = [record.theta_ref, record.t_ref, record.eps21 & 0xFFFFFFFF, record.alpha, record.dalpha]
        for n, word in enumerate(words):
            self.lines.append("HW %x %x %x 0" % (m, n, word & 0xFFFFFFFF))
        self.lines.append("HW %x 5 %x 0" % (m, record.flags()))
        self.records[m] = record

    def host_read(self, m):
        r = self.record(m)
        words = [r.theta_ref, r.t_ref, r.eps21 & 0xFFFFFFFF, r.alpha, r.dalpha, r.flags()]
        for n, word in enumerate(words):
            self.lines.append("HR %x %x %x 0" % (m, n, word))

    def rotator_read(self, m):
        self.lines.append("RD %x %039x" % (m, self.record(m).pack()))


def main(folder, seed=1):
    rng = random.Random(seed)
    os.makedirs(folder, exist_ok=True)
    ops = Ops()
    lines = ops.lines

    # refused during the clear, then every record unranged
    lines.append("HR 0 5 0 1")
    lines.append("CL")
    modems = rng.sample(range(256), 16)
    for m in modems[:4]:
        lines.append("HS %x" % m)
        lines.append("HR %x 5 0 0" % m)

    # host writes and both read paths
    for m in modems:
        ops.host_write(m, random_record(rng))
    for m in modems:
        ops.host_read(m)
        ops.rotator_read(m)

    # snapshots that a loop write meets at every offset
    m = modems[0]
    for offset in range(10):
        new = random_record(rng)
        lines.append("SX %x %x %039x %039x" % (m, offset, ops.record(m).pack(), new.pack()))
        ops.records[m] = new
    ops.host_read(m)
    lines.append("HW 0 6 0 1")
    lines.append("HR 0 7 0 1")
    lines.append("HW 100 0 0 1")

    # loop commits, with a host write to the locked record in between
    for n, m in enumerate(modems[:6]):
        lines.append("CR %x" % m)
        ops.rotator_read(m)
        lines.append("HZ %x" % (n + 1))
        lines.append("LR %x %039x" % (m, ops.record(m).pack()))
        if n % 2:
            host = random_record(rng)
            ops.host_write(m, host)
            loop = random_record(rng)
            lines.append("LW %x %039x" % (m, loop.pack()))
            lines.append("LA")
            ops.records[m] = host
        else:
            loop = random_record(rng)
            lines.append("LW %x %039x" % (m, loop.pack()))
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
        lines.append("LR %x %039x" % (m, old.pack()))
        lines.append("RX %x %x %039x %039x" % (m, offset, old.pack(), new.pack()))
        ops.records[m] = new
        ops.rotator_read(m)

    # ranging results
    t_start = rng.getrandbits(32)
    frame = 0x1230
    # (detected, candidate, tau_hat, phi_P), with a candidate that was not confirmed and a miss,
    # both carrying an angle that the record must not show
    cases = [(1, 1, -30, 0x1F0000), (0, 1, 12, 0x0ABCDE), (1, 1, 200, -0x200000), (1, 1, -64, 0x7FFFF),
             (0, 0, -5, -0x54321)]
    for n, (found, candidate, tau, phi) in enumerate(cases):
        owner = modems[12 + n % 4]
        lcode = n % 3
        result = {"detected": found, "candidate": candidate, "tau_hat": tau,
                  "lm_max": rng.randint(-2000, 2000), "phi_p": phi}
        lines.append("RR %x %x %x %x %x %x %x" % (frame, owner, found, tau & 0x3FF,
                                                 result["lm_max"] & 0xFFFF, phi & 0xFFFFFF, candidate))
        for s in range(8):
            tag = dict(frame=frame, symbol=s, lcode=lcode, page_valid=1, ranging=1,
                       ranging_owner=owner, t_start=(t_start + s * (2048 + (128 << lcode))) & 0xFFFFFFFF,
                       win_shift=tau)
            if s < 7:
                lines.append("SD %019x 0" % pack_tag(tag))
            else:
                words = with_candidate(ranging_words(LANE, frame, owner, result), candidate)
                lines.append("SD %019x 1 %032x" % (pack_tag(tag), pack_words(words)))
                t_next = (tag["t_start"] + 2048 + (128 << lcode)) & 0xFFFFFFFF
                ops.records[owner] = apply_ranging(ops.record(owner), result, t_next)
        ops.rotator_read(owner)
        ops.host_read(owner)
        t_start = (t_start + 8 * (2048 + (128 << lcode))) & 0xFFFFFFFF
        frame += 1

    # a result whose frame has passed is dropped
    lines.append("RR %x %x 1 5 0 100 1" % (frame - 3, modems[0]))
    tag = dict(frame=frame, symbol=7, lcode=0, page_valid=1, ranging=1, ranging_owner=modems[0],
               t_start=0, win_shift=0)
    lines.append("SD %019x 0" % pack_tag(tag))
    result = {"detected": 1, "tau_hat": 40, "lm_max": 77, "phi_p": 0x1234}
    lines.append("RR %x %x 1 %x %x %x 1" % (frame + 1, modems[0], 40, 77, 0x1234))
    tag = dict(tag, frame=frame + 1, t_start=0x100)
    words = with_candidate(ranging_words(LANE, frame + 1, modems[0], result), 1)
    lines.append("SD %019x 1 %032x" % (pack_tag(tag), pack_words(words)))
    ops.records[modems[0]] = apply_ranging(ops.record(modems[0]), result, 0x100 + 2048 + 128)
    ops.rotator_read(modems[0])
    lines.append("HC")
    lines.append("HZ 0")

    # reset in the middle of a loop commit
    lines.append("LR %x %039x" % (modems[1], ops.record(modems[1]).pack()))
    lines.append("RST")
    lines.append("HR %x 5 0 1" % modems[1])
    lines.append("CL")
    for m in modems[:3]:
        ops.records[m] = Record(theta_ref=ops.record(m).theta_ref, t_ref=ops.record(m).t_ref,
                                eps21=ops.record(m).eps21)
        ops.rotator_read(m)
        ops.host_read(m)

    with open(os.path.join(folder, "ops.txt"), "w") as f:
        f.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main(sys.argv[1], int(sys.argv[2]) if len(sys.argv) > 2 else 1)
