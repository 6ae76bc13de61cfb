import numpy as np


def asr(x, s):
    return x >> s


def rnd(x, s):
    if s == 0:
        return x
    return (x + (1 << (s - 1))) >> s


def sat(x, w):
    lo = -(1 << (w - 1))
    hi = (1 << (w - 1)) - 1
    if isinstance(x, np.ndarray):
        return np.clip(x, lo, hi)
    return lo if x < lo else hi if x > hi else x


def wrap32(x):
    return x & 0xFFFFFFFF


def signed32(x):
    x &= 0xFFFFFFFF
    return x - (1 << 32) if x & 0x80000000 else x


def bitlen(x):
    return int(x).bit_length()


def log2q(x):
    x = int(x)
    if x <= 0:
        return None
    e = x.bit_length() - 1
    f = ((x << 8) >> e) - 256
    return 256 * e + f


def norm(x, y):
    m = max(abs(int(x)), abs(int(y)))
    sh = max(0, m.bit_length() - 17)
    return int(x) >> sh, int(y) >> sh
