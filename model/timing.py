import numpy as np

from model.fixed import wrap32

N = 2048
B = 64
FRAME_SYMBOLS = 8
PREFIX = (128, 256, 512)

# packed tag fields, low bits first
TAG_FIELDS = (
    ("frame", 16),
    ("symbol", 3),
    ("lcode", 2),
    ("page_valid", 1),
    ("ranging", 1),
    ("ranging_owner", 8),
    ("t_start", 32),
    ("win_shift", 10),
)
TAG_BITS = sum(width for _, width in TAG_FIELDS)


def prefix_length(code):
    return PREFIX[code]


def pack_tag(tag):
    word = 0
    position = 0
    for name, width in TAG_FIELDS:
        word |= (int(tag[name]) & ((1 << width) - 1)) << position
        position += width
    return word


def unpack_tag(word):
    tag = {}
    position = 0
    for name, width in TAG_FIELDS:
        value = (word >> position) & ((1 << width) - 1)
        if name == "win_shift" and value >= 1 << (width - 1):
            value -= 1 << width
        tag[name] = value
        position += width
    return tag


def zero_fill(i, q, valid):
    i = np.where(valid, np.asarray(i, dtype=np.int64), 0)
    q = np.where(valid, np.asarray(q, dtype=np.int64), 0)
    underruns = int(np.count_nonzero(np.logical_not(valid)))
    return i, q, underruns


def symbol_tags(n_samples, start_offset=0, prefix_at=0, latch=None):
    # prefix_at gives the PREFIX register at a sample index since enable,
    # latch(frame) gives the burst map's (ok, ranging, owner) answer
    if not callable(prefix_at):
        code = prefix_at
        prefix_at = lambda nin: code
    if latch is None:
        latch = lambda frame: (False, False, 0)

    tags = []
    t_start = 0
    frame = 0
    while t_start + start_offset < n_samples:
        lcode = prefix_at(t_start + start_offset)
        ok, ranging, owner = latch(frame & 0xFFFF)
        ranging = bool(ok and ranging)
        for symbol in range(FRAME_SYMBOLS):
            if t_start + start_offset >= n_samples:
                break
            tags.append({
                "frame": frame & 0xFFFF,
                "symbol": symbol,
                "lcode": lcode,
                "page_valid": int(bool(ok)),
                "ranging": int(ranging),
                "ranging_owner": owner if ranging else 0,
                "t_start": wrap32(t_start),
                "win_shift": 0,
            })
            t_start += N + prefix_length(lcode)
        frame += 1
    return tags
