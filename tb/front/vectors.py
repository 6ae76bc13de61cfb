import argparse
import os

import numpy as np

from model.corr import CORR_CONFIRM, CORR_THRESH, ranging_search
from model.fixed import norm
from model.timing import N, prefix_length, symbol_tags, zero_fill
from model.window import READ_DELAY, read_complete, window, window_start

WIDTH = 16

# frames are (page ok, ranging owner or None, burst or None), a burst being
# (tau, eps, gain, symbols carrying it). Prefixes come from PREFIX writes given as
# (sample since enable, code).
CASES = {
    "main": {
        "start_offset": 300,
        "frames": [
            (True, None, (10, 0.05, 1.0, 8)),
            (True, 17, (23, 0.27, 1.0, 8)),
            (True, 200, (-40, -0.38, 1.0, 8)),
            (True, 90, None),
            (False, 91, (5, 0.1, 1.0, 8)),
            (True, 120, "saturate"),
            (True, None, (0, -0.2, 1.0, 8)),
            (True, 121, (12, 0.3, 1.0, 1)),
        ],
        "prefix_writes": [(0, 0), (20000, 2), (40000, 1)],
        "underruns": [1000, 30000, 30001, 52000],
        "corner_frame": 1,
        "thresh_tie": None,
        "confirm_tie": None,
        "outcomes": {1: "detected", 2: "detected", 3: "miss", 5: "detected", 7: "candidate"},
    },
    # Frame 0 searches positions whose products reach back before enable. CORR_THRESH is
    # set to its LM_max and CORR_CONFIRM to the LM_sum of frame 2, and both ties must miss.
    "early": {
        "start_offset": 20,
        "frames": [
            (True, 33, (-50, 0.41, 1.0, 8)),
            (True, 34, (30, -0.16, 1.0, 8)),
            (True, 35, (-10, 0.2, 0.5, 8)),
        ],
        "prefix_writes": [(0, 0)],
        "underruns": [],
        "corner_frame": None,
        "thresh_tie": 0,
        "confirm_tie": 2,
        "outcomes": {0: "miss", 1: "detected", 2: "candidate"},
    },
}


class Case:
    def __init__(self, name):
        config = CASES[name]
        self.start_offset = config["start_offset"]
        self.frames = config["frames"]
        self.prefix_writes = config["prefix_writes"]
        self.underruns = config["underruns"]
        self.corner_frame = config["corner_frame"]
        self.thresh_tie = config["thresh_tie"]
        self.confirm_tie = config["confirm_tie"]
        self.outcomes = config["outcomes"]
        self.thresh = CORR_THRESH
        self.confirm = CORR_CONFIRM

    def prefix_at(self, nin):
        code = 0
        for sample, value in self.prefix_writes:
            if sample <= nin:
                code = value
        return code

    def latch(self, frame):
        if frame >= len(self.frames):
            return (False, False, 0)
        ok, owner, _ = self.frames[frame]
        return (ok, owner is not None, owner or 0)


def cp_symbol(rng, L):
    spectrum = np.zeros(N, dtype=complex)
    bins = (16 * int(rng.integers(0, 128 - WIDTH)) + np.arange(16 * WIDTH)) % N
    spectrum[bins] = (rng.choice([-1, 1], len(bins)) + 1j * rng.choice([-1, 1], len(bins))) / np.sqrt(2)
    body = np.fft.ifft(spectrum) * N / np.sqrt(len(bins))
    return np.concatenate((body[-L:], body))


def build(case, seed):
    rng = np.random.default_rng(seed)
    tags = symbol_tags(1 << 30, case.start_offset, case.prefix_at, case.latch)
    tags = [t for t in tags if t["frame"] < len(case.frames)]

    # end the stream as the last window read finishes, so no read is cut short
    length = case.start_offset + tags[-1]["t_start"] + READ_DELAY + N
    signal = np.zeros(length, dtype=complex)
    for tag in tags:
        burst = case.frames[tag["frame"]][2]
        if burst is None or burst == "saturate":
            continue
        tau, eps, gain, symbols = burst
        if tag["symbol"] >= symbols:
            continue
        L = prefix_length(tag["lcode"])
        begin = case.start_offset + tag["t_start"] + tau
        n = np.arange(begin, begin + N + L)
        symbol = gain * cp_symbol(rng, L) * np.exp(2j * np.pi * eps * n / N)
        # a burst may start before enable, and only its later part is received
        signal[max(begin, 0):begin + N + L] = symbol[max(-begin, 0):]

    # 20 dB per occupied subcarrier
    noise_power = N / (16 * WIDTH) / 100
    noise = (rng.standard_normal(length) + 1j * rng.standard_normal(length)) * np.sqrt(noise_power / 2)
    x = (signal + noise) * 300
    i = np.clip(np.round(x.real), -2048, 2047).astype(np.int64)
    q = np.clip(np.round(x.imag), -2048, 2047).astype(np.int64)

    # a loud run correlated with a quiet one a lag later, in every symbol, drives |P| and the
    # eight-symbol sum above 2^17 while R is small, and a run longer than L gives a plateau of
    # equal metrics, where the first position must win
    for tag in tags:
        if case.frames[tag["frame"]][2] == "saturate":
            begin = case.start_offset + tag["t_start"] + 50
            pattern = rng.choice([-1, 1], (2, 300))
            i[begin:begin + 300] = 1800 * pattern[0]
            q[begin:begin + 300] = 1800 * pattern[1]
            i[begin + N:begin + N + 300] = 12 * pattern[0]
            q[begin + N:begin + N + 300] = 12 * pattern[1]
    valid = np.ones(length, dtype=bool)
    valid[case.underruns] = False
    if case.corner_frame is None:
        return tags, i, q, valid

    # full-scale samples one lag apart saturate the real product just before the
    # fourth carrier capture of frame 1, leaving its search alone
    first = next(t for t in tags if t["frame"] == case.corner_frame)
    L = prefix_length(first["lcode"])
    found = ranging_search(*zero_fill(i, q, valid)[:2], first["t_start"], L, case.thresh,
                           offset=case.start_offset, confirm=case.confirm)
    capture = case.start_offset + first["t_start"] + found["tau_hat"] + 3 * (N + L) + N + L - 1
    for start in (capture - 10 - N, capture - 10):
        i[start:start + 4] = -2048
        q[start:start + 4] = -2048
    return tags, i, q, valid


def search_all(case, tags, i, q):
    results = {}
    for tag in tags:
        if tag["ranging"] and tag["symbol"] == 0:
            L = prefix_length(tag["lcode"])
            result = ranging_search(i, q, tag["t_start"], L, case.thresh, offset=case.start_offset,
                                    confirm=case.confirm)
            results[tag["frame"]] = dict(result, owner=tag["ranging_owner"])
    return results


def outcome(result):
    return "detected" if result["detected"] else "candidate" if result["candidate"] else "miss"


def expected(case, tags, i, q, valid):
    i, q, underruns = zero_fill(i, q, valid)
    if case.thresh_tie is not None or case.confirm_tie is not None:
        results = search_all(case, tags, i, q)
        if case.thresh_tie is not None:
            case.thresh = results[case.thresh_tie]["lm_max"]
        if case.confirm_tie is not None:
            case.confirm = results[case.confirm_tie]["lm_sum"]
    results = search_all(case, tags, i, q)
    for frame, wanted in case.outcomes.items():
        if outcome(results[frame]) != wanted:
            raise ValueError("frame %d gives %s, the case needs %s" % (frame, outcome(results[frame]), wanted))

    windows = []
    for tag in tags:
        if not read_complete(tag["t_start"], case.start_offset, len(i)):
            continue
        result = results.get(tag["frame"])
        shift = result["tau_hat"] if result and result["candidate"] else 0
        start = window_start(tag["t_start"], prefix_length(tag["lcode"]), shift)
        wi, wq = window(i, q, start, offset=case.start_offset)
        windows.append((dict(tag, win_shift=shift), wi, wq))
    return results, windows, underruns


def write_lines(path, rows):
    with open(path, "w") as f:
        for row in rows:
            f.write(" ".join(str(int(v)) for v in row) + "\n")


def write_case(folder, name, seed):
    case = Case(name)
    os.makedirs(folder, exist_ok=True)
    tags, i, q, valid = build(case, seed)
    results, windows, underruns = expected(case, tags, i, q, valid)
    detections = sum(1 for r in results.values() if r["detected"])

    write_lines(os.path.join(folder, "stream.txt"), zip(i, q, valid))
    write_lines(os.path.join(folder, "prefix.txt"), case.prefix_writes)
    write_lines(os.path.join(folder, "map.txt"), [(f,) + case.latch(f) for f in range(len(case.frames))])
    write_lines(os.path.join(folder, "ranging.txt"),
                [(f, r["owner"], r["detected"], r["candidate"], r["tau_hat"], r["lm"], r["phi_p"])
                 + r["p_sum"] + (r["r_sum"],) + norm(*r["p_sum"]) for f, r in sorted(results.items())])
    write_lines(os.path.join(folder, "win_tags.txt"),
                [(t["frame"], t["symbol"], t["lcode"], t["page_valid"], t["ranging"],
                  t["ranging_owner"], t["t_start"], t["win_shift"]) for t, _, _ in windows])
    write_lines(os.path.join(folder, "win_samples.txt"),
                [(a, b) for _, wi, wq in windows for a, b in zip(wi, wq)])
    write_lines(os.path.join(folder, "counts.txt"),
                [(case.start_offset, case.thresh, case.confirm, underruns, detections,
                  len(results) - detections)])
    return results, windows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--case", choices=sorted(CASES), default="main")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    results, windows = write_case(args.folder, args.case, args.seed)
    for frame, r in sorted(results.items()):
        print("frame %d: %s tau_hat %d LM %d eps %.4f" % (
            frame, outcome(r), r["tau_hat"], r["lm"], r["eps21"] / 2 ** 21))
    print("%d windows" % len(windows))


if __name__ == "__main__":
    main()
