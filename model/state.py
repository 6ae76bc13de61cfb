from dataclasses import dataclass

from model.fixed import rnd, wrap32

B = 64
MODEMS = 256
RANGING_TYPE = 2
RECORD_BITS = 155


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

    def pack(self):
        return ((self.theta_ref & 0xFFFFFFFF)
                | (self.t_ref & 0xFFFFFFFF) << 32
                | (self.eps21 & 0xFFFFFF) << 64
                | (self.alpha & 0xFFFFFFFF) << 88
                | (self.dalpha & 0xFFFFFFFF) << 120
                | (self.stage & 3) << 152
                | (self.ranged & 1) << 154)

    @classmethod
    def unpack(cls, value):
        return cls(theta_ref=value & 0xFFFFFFFF,
                   t_ref=(value >> 32) & 0xFFFFFFFF,
                   eps21=signed(value >> 64, 24),
                   alpha=(value >> 88) & 0xFFFFFFFF,
                   dalpha=(value >> 120) & 0xFFFFFFFF,
                   stage=(value >> 152) & 3,
                   ranged=(value >> 154) & 1)

    def flags(self):
        return (self.ranged & 1) | (self.stage & 3) << 1


def cleared(record):
    # the post-reset clear writes the slope half of every record
    return Record(theta_ref=record.theta_ref, t_ref=record.t_ref, eps21=record.eps21)


def apply_ranging(record, result, t_next):
    if not result["detected"]:
        return Record(**vars(record))
    return Record(theta_ref=0,
                  t_ref=wrap32(t_next),
                  eps21=rnd(int(result["phi_p"]), 1),
                  alpha=wrap32(-(B + int(result["tau_hat"])) << 21),
                  dalpha=0,
                  stage=0,
                  ranged=1)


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
