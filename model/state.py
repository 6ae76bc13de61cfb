from dataclasses import dataclass

from model.fixed import rnd, signed32, wrap32

B = 64
MODEMS = 256
RANGING_TYPE = 2
RECORD_BITS = 173
DRIFT_BITS = 18
DRIFT_FRACTION = 9
STAGE2_LIMIT = 1 << 17
STAGE1_LIMIT = 1 << 20


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass
class Record:
    theta_ref: int = 0
    t_ref: int = 0
    eps21: int = 0
    alpha: int = 0
    dalpha: int = 0
    stage: int = 0
    ranged: int = 0
    drift: int = 0

    def pack(self):
        return ((self.theta_ref & 0xFFFFFFFF)
                | (self.t_ref & 0xFFFFFFFF) << 32
                | (self.eps21 & 0xFFFFFF) << 64
                | (self.alpha & 0xFFFFFFFF) << 88
                | (self.dalpha & 0xFFFFFFFF) << 120
                | (self.stage & 3) << 152
                | (self.ranged & 1) << 154
                | (self.drift & 0x3FFFF) << 155)

    @classmethod
    def unpack(cls, value):
        return cls(theta_ref=value & 0xFFFFFFFF,
                   t_ref=(value >> 32) & 0xFFFFFFFF,
                   eps21=signed(value >> 64, 24),
                   alpha=(value >> 88) & 0xFFFFFFFF,
                   dalpha=(value >> 120) & 0xFFFFFFFF,
                   stage=(value >> 152) & 3,
                   ranged=(value >> 154) & 1,
                   drift=signed(value >> 155, DRIFT_BITS))

    def flags(self):
        return (self.ranged & 1) | (self.stage & 3) << 1

    def memory_words(self):
        value = self.pack()
        return value & ((1 << 88) - 1), value >> 88


def cleared(record):
    # the post-reset clear writes the slope half of every record
    return Record(theta_ref=record.theta_ref, t_ref=record.t_ref, eps21=record.eps21)


# RECORD READ

def stage_cap(stage, elapsed):
    # elapsed is the signed time since t_ref
    if abs(elapsed) >= STAGE1_LIMIT:
        return 0
    if abs(elapsed) >= STAGE2_LIMIT:
        return min(stage, 1)
    return stage


def record_read(record, t_start):
    # slope extrapolated to t_start and the capped stage, as the rotator and the loop update apply them
    elapsed = signed32(t_start - record.t_ref)
    if elapsed == -(1 << 31):
        return record.alpha & 0xFFFFFFFF, 0
    alpha_x = wrap32(record.alpha + rnd(signed(record.drift, DRIFT_BITS) * elapsed, DRIFT_FRACTION))
    return alpha_x, stage_cap(record.stage, elapsed)


# RANGING RESULT

def ranging_advance(drift, lcode):
    # the walk over the eight symbols of the frame, 8 (N + L) / 2^9 = 2^5 + 2^(1 + c)
    return drift * ((1 << 5) + (1 << (1 + lcode)))


def apply_ranging(record, result, t_next, lcode):
    if not result["detected"]:
        return Record(**vars(record))
    drift = signed(record.drift, DRIFT_BITS) if record.ranged else 0
    advance = ranging_advance(drift, lcode) if record.ranged else 0
    return Record(theta_ref=0,
                  t_ref=wrap32(t_next),
                  eps21=rnd(int(result["phi_p"]), 1),
                  alpha=wrap32((-(B + int(result["tau_hat"])) << 21) + advance),
                  dalpha=0,
                  stage=0,
                  ranged=1,
                  drift=drift)


def ranging_words(lane, frame, owner, result):
    detected = 1 if result["detected"] else 0
    candidate = 1 if result.get("candidate", result["detected"]) else 0
    lm = result.get("lm", result.get("lm_max"))
    word0 = (RANGING_TYPE << 28 | (lane & 3) << 26 | 7 << 23
             | (owner & 0xFF) << 15 | (frame & 0x7FFF))
    word1 = (detected << 31 | candidate << 30 | (int(result["tau_hat"]) & 0x3FF) << 16
             | (int(lm) & 0xFFFF))
    word2 = rnd(int(result["phi_p"]), 1) & 0xFFFFFFFF if detected else 0
    word3 = int(result["phi_p"]) & 0xFFFFFFFF if detected else 0
    return [word0, word1, word2, word3]


def pack_words(words):
    value = 0
    for n, word in enumerate(words):
        value |= (word & 0xFFFFFFFF) << (32 * n)
    return value
