from model import state
from model.fixed import asr, rnd, sat
from model.gen_tables import sine_table

N = 2048
MINISLOTS = 128
MASK32 = 0xFFFFFFFF

SINE = sine_table()


def sine(idx):
    quadrant, r = (idx >> 10) & 3, idx & 1023
    if quadrant & 1:
        value = 32767 if r == 0 else SINE[1024 - r]
    else:
        value = SINE[r]
    return -value if quadrant & 2 else value


def cosine(idx):
    return sine((idx + 1024) % 4096)


def phase_index(phase):
    return asr((phase & MASK32) + (1 << 19), 20) % 4096


def subcarrier(b):
    return b if b < N // 2 else b - N


def minislot_of(b):
    return ((b >> 4) + 64) % MINISLOTS


def tag_field(tag, name):
    return tag[name] if isinstance(tag, dict) else getattr(tag, name)


def phase(record, t_start, k, alpha_x=None):
    if alpha_x is None:
        alpha_x, _ = state.record_read(record, t_start)
    elapsed = (t_start - record.t_ref) & MASK32
    return (record.theta_ref + record.eps21 * elapsed + k * alpha_x) & MASK32


def rotate_bin(x_i, x_q, rho):
    idx = phase_index(rho)
    c, s = cosine(idx), sine(idx)
    return (sat(rnd(x_i * c + x_q * s, 15), 18),
            sat(rnd(x_q * c - x_i * s, 15), 18))


def rotate_symbol(bins_i, bins_q, tag, page, records):
    page_valid = bool(tag_field(tag, "page_valid")) and page is not None
    ranging = bool(tag_field(tag, "ranging"))
    t_start = int(tag_field(tag, "t_start"))

    out_i, out_q, info = [], [], []
    reads = {}
    for b in range(N):
        x_i, x_q = int(bins_i[b]), int(bins_q[b])
        owned, owner, last, km = page[minislot_of(b)] if page_valid else (0, 0, 0, 0)
        if not owned:
            owner, last, km = 0, 0, 0

        eligible, stage, dalpha = 0, 0, 0
        if owned and not ranging:
            record = records[owner]
            if owner not in reads:
                reads[owner] = state.record_read(record, t_start)
            alpha_x, stage = reads[owner]
            dalpha = record.dalpha
            if record.ranged:
                eligible = 1
                x_i, x_q = rotate_bin(x_i, x_q, phase(record, t_start, subcarrier(b), alpha_x))

        out_i.append(x_i)
        out_q.append(x_q)
        info.append({"eligible": eligible, "owner": owner, "last": last, "km": km,
                     "stage": stage, "dalpha": dalpha})
    return out_i, out_q, info
