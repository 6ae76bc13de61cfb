from dataclasses import dataclass, field

import numpy as np

N = 2048
B = 64
MINISLOTS = 128
SYMBOLS = 8
PREFIX_CODES = {128: 0, 256: 1, 512: 2}
FULL_SCALE = 2047
MIN_RANGING_WIDTH = 16
DEFAULT_AMPLITUDE = 8.0
DEFAULT_SNR_DB = 20.0


def pilot_sign(b):
    return 1 if bin(b).count("1") % 2 == 0 else -1


def signed_index(b):
    return b if b < N // 2 else b - N


def minislot_start(j):
    return 16 * ((j + 64) % MINISLOTS)


def processing_position(j):
    return (j + 64) % MINISLOTS


def centre_index(minislots):
    return -1024 + 8 * (min(minislots) + max(minislots) + 1)


BINS = np.arange(N)
SUBCARRIER = np.where(BINS < N // 2, BINS, BINS - N)
PILOT_SIGN = np.array([pilot_sign(b) for b in range(N)], dtype=np.int64)


# PLAN

@dataclass
class Modem:
    ident: int
    tau: float
    eps: float
    amplitude: float
    phase: float
    steps: list = field(default_factory=list)     # (frame, symbol, delta)
    preset: dict = None                            # host's stored tau and eps
    drift_ppm: float = 0.0                         # sample clock against the port's

    def tau_at(self, frame, symbol, elapsed=0):
        # elapsed counts samples from the port's first symbol start
        tau = self.tau
        for step_frame, step_symbol, delta in self.steps:
            if (frame, symbol) >= (step_frame, step_symbol):
                tau += delta
        if self.drift_ppm:
            tau += self.drift_ppm * 1e-6 * elapsed
        return tau


@dataclass
class Frame:
    prefix: int
    grants: dict                                   # modem -> sorted minislots
    ranging: int = None
    page: str = "valid"                            # valid, missing, incomplete or reopened

    def owners(self):
        table = [None] * MINISLOTS
        for modem, minislots in self.grants.items():
            for j in minislots:
                table[j] = modem
        return table


@dataclass
class Port:
    start_offset: int
    frames: list
    modems: dict
    snr_db: float = DEFAULT_SNR_DB
    amplitude: float = DEFAULT_AMPLITUDE
    tail: int = 0


def expand_grant(ranges):
    minislots = set()
    for item in ranges:
        if isinstance(item, int):
            minislots.add(item)
        else:
            first, last = item
            minislots.update(range(first, last + 1))
    return sorted(minislots)


def parse_port(spec, rng, min_ranging_width=MIN_RANGING_WIDTH):
    amplitude = float(spec.get("amplitude", DEFAULT_AMPLITUDE))

    frames = []
    for item in spec["frames"]:
        grants = {int(m): expand_grant(r) for m, r in item.get("grants", {}).items()}
        ranging = item.get("ranging")
        frames.append(Frame(int(item["prefix"]), grants,
                            None if ranging is None else int(ranging),
                            item.get("page", "valid")))

    # draw missing modem parameters inside the shortest prefix the modem sees
    modems = {}
    for key, item in spec.get("modems", {}).items():
        ident = int(key)
        prefixes = [f.prefix for f in frames if ident in f.grants] or [128]
        shortest = min(prefixes)
        tau = item.get("tau")
        if tau is None:
            tau = float(rng.uniform(-B, shortest - B))
        eps = item.get("eps")
        if eps is None:
            eps = float(rng.uniform(-0.45, 0.45))
        phase = item.get("phase")
        if phase is None:
            phase = float(rng.uniform(0, 2 * np.pi))
        steps = [(int(s["frame"]), int(s["symbol"]), float(s["delta"]))
                 for s in item.get("steps", [])]
        modems[ident] = Modem(ident, float(tau), float(eps),
                              float(item.get("amplitude", amplitude)), phase,
                              steps, item.get("preset"), float(item.get("drift_ppm", 0.0)))

    port = Port(int(spec.get("start_offset", 1024)), frames, modems,
                float(spec.get("snr_db", DEFAULT_SNR_DB)), amplitude,
                int(spec.get("tail", default_tail(frames))))
    check_port(port, min_ranging_width)
    return port


def default_tail(frames):
    # two symbols beyond the last window read of the final frame
    length = frames[-1].prefix + N if frames else N
    return 3072 + N + 2 * length


def check_port(port, min_ranging_width=MIN_RANGING_WIDTH):
    starts, _ = symbol_starts([f.prefix for f in port.frames])
    for f, frame in enumerate(port.frames):
        if frame.prefix not in PREFIX_CODES:
            raise ValueError("frame %d: prefix %d is not 128, 256 or 512" % (f, frame.prefix))
        if frame.page not in ("valid", "missing", "incomplete", "reopened"):
            raise ValueError("frame %d: unknown page state %r" % (f, frame.page))
        seen = {}
        for modem, minislots in frame.grants.items():
            if modem not in port.modems:
                raise ValueError("frame %d: modem %d has no parameters" % (f, modem))
            for j in minislots:
                if not 0 <= j < MINISLOTS:
                    raise ValueError("frame %d: minislot %d out of range" % (f, j))
                if j in seen:
                    raise ValueError("frame %d: minislot %d granted to %d and %d"
                                     % (f, j, seen[j], modem))
                seen[j] = modem
        if frame.ranging is not None:
            if set(frame.grants) != {frame.ranging}:
                raise ValueError("frame %d: a ranging frame carries its own modem only" % f)
            width = len(frame.grants[frame.ranging])
            if width < min_ranging_width:
                raise ValueError("frame %d: ranging burst of %d minislots, at least %d needed"
                                 % (f, width, min_ranging_width))

    for modem in port.modems.values():
        if not 0 <= modem.ident < 256:
            raise ValueError("modem %d out of range" % modem.ident)
        if not -0.5 < modem.eps < 0.5:
            raise ValueError("modem %d: carrier offset %.3f outside half a spacing"
                             % (modem.ident, modem.eps))
        if not np.isfinite(modem.drift_ppm):
            raise ValueError("modem %d: drift %r is not a number" % (modem.ident, modem.drift_ppm))
        for f, frame in enumerate(port.frames):
            if modem.ident not in frame.grants:
                continue
            for s in range(SYMBOLS):
                tau = modem.tau_at(f, s, starts[SYMBOLS * f + s] - starts[0])
                if not -B <= tau <= frame.prefix - B:
                    raise ValueError("modem %d: tau %.2f outside the prefix in frame %d symbol %d"
                                     % (modem.ident, tau, f, s))


# SYMBOL SCHEDULE

def symbol_starts(prefixes):
    starts = []
    t = 0
    for prefix in prefixes:
        for s in range(SYMBOLS):
            starts.append(t)
            t += N + prefix
    return starts, t


def port_length(port):
    _, end = symbol_starts([f.prefix for f in port.frames])
    return port.start_offset + end + port.tail


# SYNTHESIS

def symbol_spectrum(minislots, amplitude, rng):
    spectrum = np.zeros(N, dtype=complex)
    for j in minislots:
        start = minislot_start(j)
        bins = np.arange(start, start + 16)
        data = rng.integers(0, 4, 16)
        spectrum[bins] = amplitude * np.exp(1j * (np.pi / 4 + np.pi / 2 * data))
        pilots = bins[bins % 8 == 0]
        spectrum[pilots] = amplitude * PILOT_SIGN[pilots]
    return spectrum


def synthesize(port, rng):
    length = port_length(port)
    signal = np.zeros(length, dtype=complex)
    starts, _ = symbol_starts([f.prefix for f in port.frames])

    for f, frame in enumerate(port.frames):
        prefix = frame.prefix
        for s in range(SYMBOLS):
            t_start = starts[SYMBOLS * f + s]
            for ident in sorted(frame.grants):
                modem = port.modems[ident]
                spectrum = symbol_spectrum(frame.grants[ident], modem.amplitude, rng)
                begin = t_start + modem.tau_at(f, s, t_start - starts[0])

                # the body starts at begin + prefix and may fall between samples
                first = int(np.ceil(begin))
                last = int(np.ceil(begin + N + prefix))
                delta = first - begin - prefix
                body = N * np.fft.ifft(spectrum * np.exp(2j * np.pi * SUBCARRIER * delta / N))
                n = np.arange(first, last)
                values = body[(n - first) % N]
                values = values * np.exp(1j * (2 * np.pi * modem.eps * n / N + modem.phase))

                index = n + port.start_offset
                keep = (index >= 0) & (index < length)
                signal[index[keep]] += values[keep]

    variance = N * port.amplitude ** 2 / 10 ** (port.snr_db / 10)
    noise = np.sqrt(variance / 2) * (rng.standard_normal(length) + 1j * rng.standard_normal(length))
    return signal, noise


def quantize(x):
    i = np.rint(x.real).astype(np.int64)
    q = np.rint(x.imag).astype(np.int64)
    low = -FULL_SCALE - 1
    clipped = int(np.count_nonzero((i > FULL_SCALE) | (i < low)) +
                  np.count_nonzero((q > FULL_SCALE) | (q < low)))
    i = np.clip(i, low, FULL_SCALE)
    q = np.clip(q, low, FULL_SCALE)
    return i, q, clipped


@dataclass
class PortSignal:
    i: np.ndarray
    q: np.ndarray
    clipped: int
    clean: np.ndarray
    noise: np.ndarray


def generate(port, seed, stream=0):
    rng = np.random.default_rng([seed, stream])
    clean, noise = synthesize(port, rng)
    i, q, clipped = quantize(clean + noise)
    return PortSignal(i, q, clipped, clean, noise)


def port_rng(seed, stream):
    return np.random.default_rng([seed, stream, 1])
