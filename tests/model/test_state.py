import random

import pytest

from model.state import (Record, apply_ranging, cleared, pack_words, ranging_words, record_read,
                         stage_cap)

MASK32 = 0xFFFFFFFF
PREFIXES = (128, 256, 512)


def test_pack_round_trip():
    rng = random.Random(3)
    for _ in range(100):
        r = Record(theta_ref=rng.getrandbits(32), t_ref=rng.getrandbits(32),
                   eps21=rng.randint(-(1 << 23), (1 << 23) - 1), alpha=rng.getrandbits(32),
                   dalpha=rng.getrandbits(32), stage=rng.randint(0, 3), ranged=rng.randint(0, 1),
                   drift=rng.randint(-(1 << 17), (1 << 17) - 1))
        value = r.pack()
        assert value < 1 << 173
        assert Record.unpack(value) == r


def test_pack_layout():
    r = Record(theta_ref=1, t_ref=2, eps21=-1, alpha=3, dalpha=4, stage=2, ranged=1, drift=-2)
    value = r.pack()
    assert value & 0xFFFFFFFF == 1
    assert (value >> 32) & 0xFFFFFFFF == 2
    assert (value >> 64) & 0xFFFFFF == 0xFFFFFF
    assert (value >> 88) & 0xFFFFFFFF == 3
    assert (value >> 120) & 0xFFFFFFFF == 4
    assert (value >> 152) & 7 == 0b110
    assert value >> 155 == 0x3FFFE


def test_memory_words():
    r = Record(theta_ref=1, t_ref=2, eps21=3, alpha=4, dalpha=5, stage=1, ranged=1, drift=0x2ABCD)
    lower, upper = r.memory_words()
    assert lower == 1 | 2 << 32 | 3 << 64 and lower < 1 << 88
    assert upper & MASK32 == 4 and (upper >> 32) & MASK32 == 5
    assert (upper >> 64) & 3 == 1 and (upper >> 66) & 1 == 1
    assert (upper >> 67) & 0x3FFFF == 0x2ABCD and upper >> 85 == 0


def test_ranging_detection():
    before = Record(theta_ref=5, t_ref=6, eps21=7, alpha=8, dalpha=9, stage=2, ranged=0, drift=-5000)
    result = {"detected": True, "tau_hat": -30, "lm_max": -100, "phi_p": 0x1F0001}
    after = apply_ranging(before, result, 0x1_0000_0010, 2)
    assert after == Record(theta_ref=0, t_ref=0x10, eps21=(0x1F0001 + 1) >> 1,
                           alpha=(-(64 - 30) << 21) & 0xFFFFFFFF, dalpha=0, stage=0, ranged=1, drift=0)
    # timing state: the window advance is -alpha / 2^21 samples and tau = e - B
    advance = -((after.alpha ^ 0x80000000) - 0x80000000) / 2 ** 21
    assert advance - 64 == -30


def test_negative_phase_rounds_half_up():
    result = {"detected": True, "tau_hat": 0, "lm_max": 0, "phi_p": -3}
    assert apply_ranging(Record(), result, 0, 0).eps21 == -1


def test_miss_changes_nothing():
    before = Record(theta_ref=5, t_ref=6, eps21=7, alpha=8, dalpha=9, stage=2, ranged=1)
    result = {"detected": False, "tau_hat": 3, "lm_max": -900, "phi_p": 1234}
    after = apply_ranging(before, result, 99, 1)
    assert after == before and after is not before
    drifting = Record(alpha=8, stage=2, ranged=1, drift=-53687)
    assert apply_ranging(drifting, result, 99, 2) == drifting


def test_result_words():
    result = {"detected": True, "candidate": True, "tau_hat": -2, "lm": -5, "phi_p": -7}
    words = ranging_words(3, 0x8123, 0x44, result)
    assert words[0] == 2 << 28 | 3 << 26 | 7 << 23 | 0x44 << 15 | 0x0123
    assert words[1] == 1 << 31 | 1 << 30 | 0x3FE << 16 | 0xFFFB
    assert words[2] == 0xFFFFFFFD
    assert words[3] == 0xFFFFFFF9
    unconfirmed = ranging_words(0, 1, 2, dict(result, detected=False))
    assert unconfirmed[2] == 0 and unconfirmed[3] == 0 and unconfirmed[1] >> 30 == 1
    miss = ranging_words(0, 1, 2, dict(result, detected=False, candidate=False))
    assert miss[1] >> 30 == 0
    assert pack_words(words) & 0xFFFFFFFF == words[0]


def test_clear_keeps_the_phase_half():
    r = Record(theta_ref=5, t_ref=6, eps21=-7, alpha=8, dalpha=9, stage=2, ranged=1, drift=-77)
    assert cleared(r) == Record(theta_ref=5, t_ref=6, eps21=-7)
    assert cleared(r).memory_words()[1] == 0


# RANGING WRITE OF A DRIFTING MODEM

@pytest.mark.parametrize("lcode", [0, 1, 2])
@pytest.mark.parametrize("drift", [53687, -53687, 1, -1, (1 << 17) - 1, -(1 << 17)])
def test_ranging_keeps_the_drift_and_advances_the_slope(lcode, drift):
    result = {"detected": True, "tau_hat": 17, "lm_max": 0, "phi_p": 1000}
    base = (-(64 + 17) << 21) & MASK32
    ranged = apply_ranging(Record(alpha=12345, dalpha=6, stage=2, ranged=1, drift=drift), result, 500, lcode)
    assert ranged.drift == drift and ranged.ranged == 1 and ranged.stage == 0 and ranged.dalpha == 0
    # the walk over the frame's eight symbols, drift * 8 (N + L) / 2^9
    walk = drift * 8 * (2048 + PREFIXES[lcode])
    assert walk % 512 == 0
    assert ranged.alpha == (base + walk // 512) & MASK32

    fresh = apply_ranging(Record(alpha=12345, stage=2, ranged=0, drift=drift), result, 500, lcode)
    assert fresh.drift == 0 and fresh.alpha == base


# RECORD READ

def read_at(elapsed, drift, alpha=0x40000000, stage=2):
    t_ref = 0x7FFFF000
    record = Record(alpha=alpha, t_ref=t_ref, stage=stage, ranged=1, drift=drift)
    return record_read(record, (t_ref + elapsed) & MASK32)


def rounded(product):
    return (product + 256) >> 9


@pytest.mark.parametrize("elapsed", [0, 1, 255, 256, 257, 2176, -1, -256, -257, -2560, 5000000, -5000000,
                                     (1 << 31) - 1, -(1 << 31) + 1])
@pytest.mark.parametrize("drift", [53687, -53687, 1, -1, (1 << 17) - 1, -(1 << 17), 0])
def test_extrapolated_slope(elapsed, drift):
    alpha_x, _ = read_at(elapsed, drift)
    assert alpha_x == (0x40000000 + rounded(drift * elapsed)) & MASK32


def test_extrapolation_rounds_half_up():
    # drift * e = 256 is half an LSB: up; -256 rounds up to 0; -257 to -1
    assert read_at(256, 1)[0] == 0x40000001
    assert read_at(-256, 1)[0] == 0x40000000
    assert read_at(-257, 1)[0] == 0x3FFFFFFF
    assert read_at(255, 1)[0] == 0x40000000


def test_elapsed_is_signed():
    # a t_ref 5,000,000 samples ahead: the unsigned reading would add drift * 2^32 / 2^9
    alpha_x, stage_x = read_at(-5000000, 53687)
    assert alpha_x == (0x40000000 + rounded(-53687 * 5000000)) & MASK32
    assert alpha_x == (0x40000000 - 524287109) & MASK32
    assert alpha_x != (0x40000000 + rounded(53687 * ((-5000000) & MASK32))) & MASK32
    assert stage_x == 0


def test_elapsed_of_minus_2_31_takes_the_stored_slope_and_stage_0():
    assert read_at(-(1 << 31), 53687) == (0x40000000, 0)
    assert read_at(1 << 31, -53687, stage=1) == (0x40000000, 0)
    # one sample either side extrapolates
    assert read_at(-(1 << 31) + 1, 53687)[0] != 0x40000000
    assert read_at((1 << 31) - 1, 53687)[0] != 0x40000000


def test_extrapolation_wraps_modulo_2_32():
    alpha_x, _ = read_at(1 << 30, (1 << 17) - 1, alpha=0xFFFFFFF0)
    assert alpha_x == (0xFFFFFFF0 + rounded(((1 << 17) - 1) << 30)) & MASK32
    assert rounded(((1 << 17) - 1) << 30) > 1 << 32


@pytest.mark.parametrize("elapsed, stages", [
    (0, (0, 1, 2, 3)), ((1 << 17) - 1, (0, 1, 2, 3)), (-(1 << 17) + 1, (0, 1, 2, 3)),
    (1 << 17, (0, 1, 1, 1)), (-(1 << 17), (0, 1, 1, 1)),
    ((1 << 20) - 1, (0, 1, 1, 1)), (-(1 << 20) + 1, (0, 1, 1, 1)),
    (1 << 20, (0, 0, 0, 0)), (-(1 << 20), (0, 0, 0, 0)),
    ((1 << 31) - 1, (0, 0, 0, 0)), (-(1 << 31), (0, 0, 0, 0)),
])
def test_stage_cap_boundaries(elapsed, stages):
    assert tuple(stage_cap(stage, elapsed) for stage in range(4)) == stages
    assert tuple(read_at(elapsed, 1000, stage=stage)[1] for stage in range(4)) == stages
