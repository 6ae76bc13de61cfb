import random

from model.state import Record, apply_ranging, cleared, pack_words, ranging_words


def test_pack_round_trip():
    rng = random.Random(3)
    for _ in range(100):
        r = Record(theta_ref=rng.getrandbits(32), t_ref=rng.getrandbits(32),
                   eps21=rng.randint(-(1 << 23), (1 << 23) - 1), alpha=rng.getrandbits(32),
                   dalpha=rng.getrandbits(32), stage=rng.randint(0, 3), ranged=rng.randint(0, 1))
        value = r.pack()
        assert value < 1 << 155
        assert Record.unpack(value) == r


def test_pack_layout():
    r = Record(theta_ref=1, t_ref=2, eps21=-1, alpha=3, dalpha=4, stage=2, ranged=1)
    value = r.pack()
    assert value & 0xFFFFFFFF == 1
    assert (value >> 32) & 0xFFFFFFFF == 2
    assert (value >> 64) & 0xFFFFFF == 0xFFFFFF
    assert (value >> 88) & 0xFFFFFFFF == 3
    assert (value >> 120) & 0xFFFFFFFF == 4
    assert value >> 152 == 0b110


def test_ranging_detection():
    before = Record(theta_ref=5, t_ref=6, eps21=7, alpha=8, dalpha=9, stage=2, ranged=0)
    result = {"detected": True, "tau_hat": -30, "lm_max": -100, "phi_p": 0x1F0001}
    after = apply_ranging(before, result, 0x1_0000_0010)
    assert after == Record(theta_ref=0, t_ref=0x10, eps21=(0x1F0001 + 1) >> 1,
                           alpha=(-(64 - 30) << 21) & 0xFFFFFFFF, dalpha=0, stage=0, ranged=1)
    # timing state: the window advance is -alpha / 2^21 samples and tau = e - B
    advance = -((after.alpha ^ 0x80000000) - 0x80000000) / 2 ** 21
    assert advance - 64 == -30


def test_negative_phase_rounds_half_up():
    result = {"detected": True, "tau_hat": 0, "lm_max": 0, "phi_p": -3}
    assert apply_ranging(Record(), result, 0).eps21 == -1


def test_miss_changes_nothing():
    before = Record(theta_ref=5, t_ref=6, eps21=7, alpha=8, dalpha=9, stage=2, ranged=1)
    result = {"detected": False, "tau_hat": 3, "lm_max": -900, "phi_p": 1234}
    after = apply_ranging(before, result, 99)
    assert after == before and after is not before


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
    r = Record(theta_ref=5, t_ref=6, eps21=-7, alpha=8, dalpha=9, stage=2, ranged=1)
    assert cleared(r) == Record(theta_ref=5, t_ref=6, eps21=-7)
