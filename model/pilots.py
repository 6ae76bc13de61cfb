from model.fixed import asr, rnd, sat
from model.gen_tables import sine_table

N = 2048
PILOT_SPACING = 8
PILOTS = N // PILOT_SPACING
SLOPE_SPACING = (8, 64, 512, 512)    # stage 3 is taken as stage 2
SUM_BITS = 40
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


def pilot_sign(b):
    return -1 if bin(b).count("1") & 1 else 1


def subcarrier(b):
    return b if b < N // 2 else b - N


def conj_product(a, b):
    # a * conj(b), each component rounded by 8 bits
    return (rnd(a[0] * b[0] + a[1] * b[1], 8),
            rnd(a[1] * b[0] - a[0] * b[1], 8))


def rotate(u, psi):
    idx = phase_index(psi)
    c, s = cosine(idx), sine(idx)
    return (sat(rnd(u[0] * c - u[1] * s, 15), 32),
            sat(rnd(u[1] * c + u[0] * s, 15), 32))


def bin_field(info, name, b):
    if isinstance(info, dict):
        return info[name][b]
    entry = info[b]
    if isinstance(entry, dict):
        return entry[name]
    return getattr(entry, name)


class Sums:
    def __init__(self):
        self.zstep = [0, 0]
        self.zslope = [0, 0]
        self.nstep = 0
        self.nslope = 0

    def add_step(self, v):
        self.zstep = [sat(self.zstep[c] + v[c], SUM_BITS) for c in (0, 1)]
        self.nstep += 1

    def add_slope(self, w):
        self.zslope = [sat(self.zslope[c] + w[c], SUM_BITS) for c in (0, 1)]
        self.nslope += 1


SEQUENCE_MASK = (1 << 19) - 1


def sequence(tag):
    return ((tag.frame & 0xFFFF) << 3) | (tag.symbol & 7)


class PilotEstimator:
    def __init__(self):
        self.previous = None
        self.lcode_prev = None
        self.sequence_prev = None
        self.awaiting_first = True

    def lane_start(self):
        # symbols of the earlier stream may still follow, so the next symbol 0 is the first
        self.awaiting_first = True

    def symbol(self, out_i, out_q, info, tag):
        current = [None] * PILOTS
        sums = {}
        requests = []

        # L_prev and steps only from the symbol just before in sequence, and no
        # steps at the first symbol 0 after the start
        first = self.awaiting_first and tag.symbol == 0
        if tag.symbol == 0:
            self.awaiting_first = False
        follows = self.previous is not None and sequence(tag) == (self.sequence_prev + 1) & SEQUENCE_MASK
        previous = self.previous if follows and not first else None
        lprev = self.lcode_prev if follows else tag.lcode

        for index in range(PILOTS):
            b = index * PILOT_SPACING
            sign = pilot_sign(b)
            p = (sign * int(out_i[b]), sign * int(out_q[b]))
            eligible = bool(bin_field(info, "eligible", b))
            owner = int(bin_field(info, "owner", b))
            last = bool(bin_field(info, "last", b))
            km = int(bin_field(info, "km", b))
            current[index] = (owner if eligible else None, p, km)

            if eligible:
                stage = int(bin_field(info, "stage", b))
                dalpha = int(bin_field(info, "dalpha", b))
                entry = sums.setdefault(owner, Sums())

                # phase step against the previous symbol, pivoting where the last commit did
                if previous is not None and previous[index][0] == owner:
                    _, previous_p, previous_km = previous[index]
                    u = conj_product(p, previous_p)
                    psi = (subcarrier(b) - previous_km) * dalpha
                    entry.add_step(rotate(u, psi))

                # phase slope at the owner's spacing
                spacing = SLOPE_SPACING[stage]
                partner = b - spacing
                if partner >= 0 and not (b >= N // 2 > partner):
                    partner_owner, partner_p, _ = current[partner // PILOT_SPACING]
                    if partner_owner == owner:
                        entry.add_slope(conj_product(p, partner_p))

            # second pilot of the owner's last minislot closes its sums
            if last and b % 16 == 8:
                entry = sums.pop(owner, None)
                if eligible:
                    requests.append({
                        "modem": owner,
                        "zstep_i": entry.zstep[0], "zstep_q": entry.zstep[1],
                        "zslope_i": entry.zslope[0], "zslope_q": entry.zslope[1],
                        "nstep": entry.nstep, "nslope": entry.nslope,
                        "stage": stage, "km": km, "lprev": lprev, "tag": tag,
                    })

        self.previous = current
        self.lcode_prev = tag.lcode
        self.sequence_prev = sequence(tag)
        return requests
