import argparse
import json
import math
import multiprocessing
import os
import sys
import time

import numpy as np

from model import burst_gen as gen
from model import cases
from model import core
from model.lane import CTRL, LOOP_GAINS, Lane, record_address

SPACING = 1 << 21
LIMIT = 0.02
SHARE = 0.95
START_OFFSET = 1024


def grant_pilots(minislots):
    pilots = np.array(sorted(b for j in minislots for b in (gen.minislot_start(j), gen.minislot_start(j) + 8)),
                      dtype=np.int64)
    k = gen.SUBCARRIER[pilots]
    order = np.argsort(k)
    return pilots[order], k[order]


def edge_distance(minislots):
    # subcarriers from the modem's centre to the grant's outermost subcarrier
    _, k = grant_pilots(minislots)
    centre = gen.centre_index(minislots)
    return int(max(centre - k[0], k[-1] + 8 - centre))


def edge_phase_error(symbols, minislots):
    # residual slope of the rotated pilots over the longest baseline the grant allows,
    # as the phase it leaves at the grant edge
    pilots, k = grant_pilots(minislots)
    edge = edge_distance(minislots)
    spacing = max(d for d in (8, 64, 512) if d <= max(8, (k[-1] - k[0]) // 2))
    position = {int(value): index for index, value in enumerate(k)}
    later = [i for i, value in enumerate(k) if int(value) - spacing in position]
    earlier = [position[int(k[i]) - spacing] for i in later]

    total = 0j
    for out_i, out_q in symbols:
        values = (np.asarray(out_i)[pilots] + 1j * np.asarray(out_q)[pilots]) * gen.PILOT_SIGN[pilots]
        total += np.sum(values[later] * np.conj(values[earlier]))
    return float(np.angle(total) / spacing * edge)


def free_grants(rng, owner, first, width):
    # up to four other modems on minislots the owner's grant leaves free
    taken = set(range(first, first + width))
    others = [m for m in rng.permutation(256).tolist() if m != owner][:4]
    for other in others:
        size = int(rng.integers(4, 17))
        start = int(rng.integers(0, gen.MINISLOTS - size + 1))
        slots = set(range(start, start + size))
        if slots & taken:
            continue
        taken |= slots
        yield other, [[start, start + size - 1]]


def burst_spec(prefix, seed, index, width=gen.MIN_RANGING_WIDTH, data_frame=True):
    rng = np.random.default_rng([seed, prefix, index])
    owner = int(rng.integers(0, 256))
    first = int(rng.integers(0, gen.MINISLOTS - width + 1))
    grant = [[first, first + width - 1]]
    modems = {str(owner): {"tau": float(rng.uniform(-gen.B, prefix - gen.B)),
                           "eps": float(rng.uniform(-0.5, 0.5))}}
    frames = [{"prefix": prefix, "ranging": owner, "grants": {str(owner): grant}}]

    # other ranged modems share the data frame on the free minislots
    if data_frame:
        grants = {str(owner): grant}
        for other, other_grant in free_grants(rng, owner, first, width):
            grants[str(other)] = other_grant
            modems[str(other)] = {"tau": float(rng.uniform(-gen.B, prefix - gen.B)),
                                  "eps": float(rng.uniform(-0.5, 0.5)),
                                  "preset": {"tau_error": float(rng.normal(0, 0.3)),
                                             "eps_error": float(rng.normal(0, 0.005))}}
        frames.append({"prefix": prefix, "grants": grants})

    return owner, {"start_offset": START_OFFSET, "frames": frames, "modems": modems}


def run_burst(job):
    prefix, seed, index, width, data_frame = job[:5]
    gains = job[5] if len(job) > 5 else None
    owner, spec = burst_spec(prefix, seed, index, width, data_frame)
    port = gen.parse_port(spec, gen.port_rng(seed, index), min_ranging_width=width)
    signal = gen.generate(port, seed, 1 + index)

    length = gen.port_length(port)
    setup, later = cases.port_writes(0, port, length, {})
    if gains is not None:
        setup = setup + [(0, "W", core.lane_address(0, LOOP_GAINS), gains)]
    regs = setup + [(0, "W", core.lane_address(0, CTRL), 1)] + sorted(later, key=lambda r: r[0])
    result = Lane(core.split_lanes(regs)[0]).run(signal.i, signal.q)
    if result.violations:
        raise ValueError("burst %d: %s" % (index, "; ".join(result.violations)))

    modem = port.modems[owner]
    ranging = result.ranging[0]
    detected = bool(ranging[2])
    outcome = {"prefix": prefix, "index": index, "owner": owner, "tau": modem.tau,
               "eps": modem.eps, "detected": detected, "tau_hat": ranging[3],
               "lm_max": ranging[4], "clipped": signal.clipped}
    if detected:
        outcome["ranging_error"] = abs(ranging[5] / SPACING - modem.eps)
    commits = [c for c in result.commits if c[2] == owner]
    if detected and commits:
        errors = [abs(c[3] / SPACING - modem.eps) for c in commits]
        outcome["final_error"] = errors[-1]
        outcome["worst_error"] = max(errors)
        outcome["commits"] = len(commits)
    return outcome


def summarize(outcomes, key):
    # a burst without a detection counts as a miss of the limit
    errors = np.array([o.get(key, np.inf) for o in outcomes])
    return {"bursts": len(outcomes),
            "detected": sum(o["detected"] for o in outcomes),
            "p95": float(np.percentile(errors, 100 * SHARE)),
            "within": int(np.count_nonzero(errors < LIMIT)),
            "max": float(np.max(errors))}


def run(jobs, processes):
    with multiprocessing.Pool(processes) as pool:
        return pool.map(run_burst, jobs, chunksize=4)


def measure_bursts(prefix, bursts, seed=1, processes=4, gains=None):
    outcomes = run([(prefix, seed, index, gen.MIN_RANGING_WIDTH, True, gains) for index in range(bursts)],
                   processes)
    final = summarize(outcomes, "final_error")
    return {"prefix": prefix,
            "ranging": summarize(outcomes, "ranging_error"),
            "final": final,
            "worst": summarize(outcomes, "worst_error"),
            "target_met": final["within"] >= SHARE * final["bursts"],
            "outcomes": outcomes}


def measure_narrow(prefix, bursts, seed=1, processes=4, gains=None):
    outcomes = run([(prefix, seed + 1000, index, 1, False, gains) for index in range(bursts)], processes)
    return {"prefix": prefix, "bursts": bursts,
            "detected": sum(o["detected"] for o in outcomes), "outcomes": outcomes}


def measure(prefix, bursts, narrow, seed=1, processes=4, gains=None):
    result = measure_bursts(prefix, bursts, seed, processes, gains)
    result["narrow"] = measure_narrow(prefix, narrow, seed, processes, gains)
    return result


def table(results):
    rule = "======  ======  ========  ===========  =========  =========  ===========  =================="
    lines = [rule,
             "Prefix  Bursts  Detected  Ranging p95  Final p95  Worst p95  Final < 2%   One-minislot found",
             rule]
    for r in results:
        lines.append("%-6d  %-6d  %-8d  %-11.4f  %-9.4f  %-9.4f  %-11s  %d of %d" % (
            r["prefix"], r["final"]["bursts"], r["final"]["detected"], r["ranging"]["p95"],
            r["final"]["p95"], r["worst"]["p95"],
            "%.1f%%" % (100.0 * r["final"]["within"] / r["final"]["bursts"]),
            r["narrow"]["detected"], r["narrow"]["bursts"]))
    lines.append(rule)
    return "\n".join(lines)


# SAMPLING-CLOCK DRIFT RUN

SLOPE_LIMIT = 0.1
SETTLE = 32
TRACK_FRAMES = 6
LEAD_FRAMES = 4
GAP_FRAMES = 24
DRIFT_PPM = 50.0
BASE_GAINS = 0x21                  # G_A 1, G_F 2
HOLD = 15
STAGE2_CAP = 1 << 17
STAGE1_CAP = 1 << 20
SILENCES = {"below 2^17": (STAGE2_CAP, False), "above 2^17": (STAGE2_CAP, True),
            "below 2^20": (STAGE1_CAP, False), "above 2^20": (STAGE1_CAP, True)}
KINDS = ("main",) + tuple(SILENCES) + ("re-ranging", "gap")


def drift_lsb(ppm):
    # a growing tau is a falling alpha, 2^21 per sample with nine fraction bits
    return -int(round(ppm * 1e-6 * (1 << 30)))


def drift_ppm_of(lsb):
    return -lsb / (1 << 30) * 1e6


def silent_prefixes(prefix, cap, above):
    # Silent frames between the modem's last symbol 7 and its next symbol 0, mixing
    # prefixes so that the elapsed time lands as close to the cap as the frame grid allows.
    best = None
    for count in range(1, 80):
        for wide in range(count + 1):
            for middle in range(count - wide + 1):
                narrow = count - wide - middle
                elapsed = gen.N + prefix + 8 * (narrow * (gen.N + 128) + middle * (gen.N + 256)
                                                + wide * (gen.N + 512))
                if (elapsed >= cap) != above:
                    continue
                key = (abs(elapsed - cap), -[narrow, middle, wide][gen.PREFIX_CODES[prefix]])
                if best is None or key < best[0]:
                    frames = [128] * narrow + [256] * middle + [512] * wide
                    frames.sort(key=lambda p: p != prefix)
                    best = (key, elapsed, frames)
    return best[1], best[2]


def draw_tau(rng, prefix, walk):
    return float(rng.uniform(-gen.B + max(0.0, -walk), prefix - gen.B - max(0.0, walk)))


def span_of(frames):
    starts, _ = gen.symbol_starts([f["prefix"] for f in frames])
    return starts[-1]


def drift_burst_spec(kind, prefix, seed, index):
    rng = np.random.default_rng([seed, prefix, index, KINDS.index(kind)])
    owner = int(rng.integers(0, 256))
    width = gen.MINISLOTS if kind == "gap" else int(rng.integers(gen.MIN_RANGING_WIDTH, gen.MINISLOTS + 1))
    first = int(rng.integers(0, gen.MINISLOTS - width + 1))
    grant = [[first, first + width - 1]]
    ranging = {"prefix": prefix, "ranging": owner, "grants": {str(owner): grant}}
    data = {"prefix": prefix, "grants": {str(owner): grant}}

    # frame layout, and the frame where the scored run begins
    elapsed = None
    if kind == "main":
        frames = [ranging] + [data] * TRACK_FRAMES
        scored = 1
    elif kind in SILENCES:
        cap, above = SILENCES[kind]
        elapsed, silent = silent_prefixes(prefix, cap, above)
        frames = ([ranging] + [data] * LEAD_FRAMES + [{"prefix": p, "grants": {}} for p in silent]
                  + [data] * TRACK_FRAMES)
        scored = 1 + LEAD_FRAMES + len(silent)
    elif kind == "re-ranging":
        frames = [ranging] + [data] * LEAD_FRAMES + [ranging] + [data] * TRACK_FRAMES
        scored = 2 + LEAD_FRAMES
    elif kind == "gap":
        frames = [{"prefix": prefix, "grants": {}}] * GAP_FRAMES + [data] * TRACK_FRAMES
        scored = GAP_FRAMES
    else:
        raise ValueError("unknown burst kind %r" % kind)
    span = span_of(frames)

    drift = DRIFT_PPM if kind == "gap" else float(rng.uniform(-DRIFT_PPM, DRIFT_PPM))
    modems = {str(owner): {"tau": draw_tau(rng, prefix, drift * 1e-6 * span),
                           "eps": float(rng.uniform(-0.5, 0.5)), "drift_ppm": drift}}

    # other preset modems on the free minislots of every data frame
    grants = {str(owner): grant}
    for other, other_grant in free_grants(rng, owner, first, width):
        grants[str(other)] = other_grant
        other_drift = float(rng.uniform(-DRIFT_PPM, DRIFT_PPM))
        modems[str(other)] = {"tau": draw_tau(rng, prefix, other_drift * 1e-6 * span),
                              "eps": float(rng.uniform(-0.5, 0.5)), "drift_ppm": other_drift,
                              "preset": {"tau_error": float(rng.normal(0, 0.3)),
                                         "eps_error": float(rng.normal(0, 0.005))}}
    data["grants"] = grants

    spec = {"start_offset": START_OFFSET, "frames": frames, "modems": modems}
    return owner, spec, {"kind": kind, "scored": scored, "width": width, "elapsed": elapsed}


def gap_writes(owner, modem, lane=0):
    # host preset of a ranged stage-2 record at T_0 with the drift 7 ppm short of the truth
    alpha = int(round(-(gen.B + modem.tau) * (1 << 21))) & 0xFFFFFFFF
    eps21 = int(round(modem.eps * (1 << 21))) & 0xFFFFFFFF
    drift = drift_lsb(modem.drift_ppm - 7.0) & 0x3FFFF
    words = [(0, 0), (1, 0), (2, eps21), (3, alpha), (4, 0), (6, drift), (5, 1 | 2 << 1)]
    return [(0, "W", core.lane_address(lane, record_address(owner, word)), value) for word, value in words]


def slope_errors(commits, modem, minislots, scored):
    # unwrapped edge phase of the slope the rotator applied, per scored data symbol
    d = edge_distance(minislots)
    errors = []
    for c in sorted((c for c in commits if c[0] >= scored), key=lambda c: (c[0], c[1])):
        frame, symbol, t_start = int(c[0]), int(c[1]), int(c[8])
        alpha_x = (int(c[4]) - int(c[9])) & 0xFFFFFFFF
        alpha_x -= (alpha_x >> 31) << 32
        tau_applied = -alpha_x / (1 << 21) - gen.B
        tau_true = modem.tau_at(frame, symbol, t_start)
        errors.append(2 * np.pi * d * (tau_applied - tau_true) / gen.N)
    return errors


def score(errors):
    # rms over the symbols after the first SETTLE, a short run counting as a miss
    if len(errors) < TRACK_FRAMES * gen.SYMBOLS:
        return np.inf
    tail = np.asarray(errors[SETTLE:])
    return float(np.sqrt(np.mean(tail ** 2)))


class StageCapRemoved:
    # the stage rule without the elapsed-time cap, for the gap case that must fail without it
    def __enter__(self):
        from model import state
        self.state, self.saved = state, state.stage_cap
        state.stage_cap = lambda stage, elapsed: stage

    def __exit__(self, *args):
        self.state.stage_cap = self.saved


def run_variant(port, spec_extra, signal, owner, variant, extra_writes):
    g_d, capped = variant
    length = gen.port_length(port)
    setup, later = cases.port_writes(0, port, length, {})
    gains = (0, "W", core.lane_address(0, LOOP_GAINS), BASE_GAINS | (g_d << 8))
    enable = (0, "W", core.lane_address(0, CTRL), 1)
    regs = setup + [gains] + extra_writes + [enable] + sorted(later, key=lambda r: r[0])
    writes = core.split_lanes(regs)[0]
    if capped:
        result = Lane(writes).run(signal.i, signal.q)
    else:
        with StageCapRemoved():
            result = Lane(writes).run(signal.i, signal.q)
    if result.violations:
        raise ValueError("%s burst: %s" % (spec_extra["kind"], "; ".join(result.violations)))

    modem = port.modems[owner]
    commits = [c for c in result.commits if c[2] == owner]
    minislots = port.frames[spec_extra["scored"]].grants[owner]

    # the loop update's slope against the rotator's, where the model lists the latter
    applied = {(a[0], a[1]): a[3] for a in getattr(result, "applied", []) if a[2] == owner}
    for c in commits:
        if applied and applied.get((c[0], c[1])) != (int(c[4]) - int(c[9])) & 0xFFFFFFFF:
            raise ValueError("%s burst: frame %d symbol %d rotated with another slope than the loop read"
                             % (spec_extra["kind"], c[0], c[1]))
    errors = slope_errors(commits, modem, minislots, spec_extra["scored"])
    outcome = {"g_d": g_d, "capped": capped,
               "detected": [int(r[2]) for r in result.ranging if r[1] == owner],
               "commits": len(commits), "errors": errors, "slope_rms": score(errors)}
    if commits:
        outcome["final_error"] = abs(signed(commits[-1][3], 24) / SPACING - modem.eps)
        if len(commits[-1]) > 11:
            outcome["drift_error_ppm"] = drift_ppm_of(int(commits[-1][11])) - modem.drift_ppm
    return outcome


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def run_drift_burst(job):
    kind, prefix, seed, index, variants = job
    owner, spec, extra = drift_burst_spec(kind, prefix, seed, index)
    stream = 1 + index + 1000 * KINDS.index(kind)
    port = gen.parse_port(spec, gen.port_rng(seed, stream))
    signal = gen.generate(port, seed, stream)
    modem = port.modems[owner]
    writes = gap_writes(owner, modem) if kind == "gap" else []
    outcome = {"kind": kind, "prefix": prefix, "index": index, "owner": owner, "width": extra["width"],
               "elapsed": extra["elapsed"], "tau": modem.tau, "eps": modem.eps,
               "drift_ppm": modem.drift_ppm, "clipped": signal.clipped,
               "variants": [run_variant(port, extra, signal, owner, v, writes) for v in variants]}
    return outcome


def job_cost(job):
    kind, prefix = job[0], job[1]
    if kind in SILENCES:
        cap = SILENCES[kind][0]
        return cap / (8 * (gen.N + prefix)) + 11
    return {"main": 7, "re-ranging": 12, "gap": 30}[kind]


def run_drift(jobs, processes):
    # longest bursts first, so the pool does not wait on one at the end
    order = sorted(range(len(jobs)), key=lambda n: -job_cost(jobs[n]))
    outcomes = [None] * len(jobs)
    with multiprocessing.Pool(processes) as pool:
        for n, outcome in zip(order, pool.imap(run_drift_burst, [jobs[n] for n in order])):
            outcomes[n] = outcome
    return outcomes


def drift_jobs(prefix, counts, variants, seed=1):
    jobs = []
    for kind in KINDS:
        for index in range(counts.get(kind, 0)):
            jobs.append((kind, prefix, seed, index, tuple(variants)))
    return jobs


def lower_bound(passed, total, confidence=0.95):
    # one-sided Clopper-Pearson bound of the true share
    if total == 0 or passed == 0:
        return 0.0

    def tail(p):
        return sum(math.exp(math.lgamma(total + 1) - math.lgamma(k + 1) - math.lgamma(total - k + 1)
                            + k * math.log(p) + (total - k) * math.log1p(-p))
                   for k in range(passed, total + 1))

    low, high = 0.0, 1.0
    for _ in range(60):
        middle = (low + high) / 2
        if tail(middle) < 1 - confidence:
            low = middle
        else:
            high = middle
    return low


def drift_summary(outcomes, variant, kinds=None):
    picked = [o for o in outcomes if kinds is None or o["kind"] in kinds]
    results = [next(v for v in o["variants"] if (v["g_d"], v["capped"]) == tuple(variant)) for o in picked]
    final = np.array([r.get("final_error", np.inf) for r in results])
    slope = np.array([r["slope_rms"] for r in results])
    bursts = len(results)
    carrier = int(np.count_nonzero(final < LIMIT))
    tracked = int(np.count_nonzero(slope < SLOPE_LIMIT))
    drift = [abs(r["drift_error_ppm"]) for r in results if "drift_error_ppm" in r]
    return {"bursts": bursts,
            "carrier_within": carrier, "carrier_p95": float(np.percentile(final, 100 * SHARE)),
            "slope_within": tracked, "slope_p95": float(np.percentile(slope, 100 * SHARE)),
            "slope_max": float(np.max(slope)),
            "slope_bound": lower_bound(tracked, bursts),
            "drift_p95": float(np.percentile(drift, 100 * SHARE)) if drift else None}


def measure_drift(prefix, counts, variants, seed=1, processes=8):
    began = time.time()
    outcomes = run_drift(drift_jobs(prefix, counts, variants, seed), processes)
    summaries = {}
    for variant in variants:
        name = variant_name(variant)
        summaries[name] = {"all": drift_summary(outcomes, variant)}
        for kind in KINDS:
            if counts.get(kind, 0):
                summaries[name][kind] = drift_summary(outcomes, variant, [kind])
    return {"prefix": prefix, "counts": counts, "variants": [list(v) for v in variants],
            "seconds": time.time() - began, "summaries": summaries, "outcomes": outcomes}


def variant_name(variant):
    g_d, capped = variant
    return "G_D %d%s" % (g_d, "" if capped else " no cap")


def share(summary, key):
    return "%.1f%%" % (100.0 * summary[key] / summary["bursts"])


def drift_table(results):
    rule = "======  ==============  ==========  ======  ===========  ===========  =========  =========  ========="
    lines = [rule,
             "Prefix  Loop            Set         Bursts  Carrier <2%  Carrier p95  Slope <.1  Slope p95  Drift p95",
             rule]
    for r in results:
        for name, summaries in r["summaries"].items():
            for kind, summary in summaries.items():
                drift = summary["drift_p95"]
                lines.append("%-6d  %-14s  %-10s  %-6d  %-11s  %-11.4f  %-9s  %-9.3f  %s" % (
                    r["prefix"], name, kind, summary["bursts"], share(summary, "carrier_within"),
                    summary["carrier_p95"], share(summary, "slope_within"), summary["slope_p95"],
                    "-" if drift is None else "%.2f" % drift))
    lines.append(rule)
    return "\n".join(lines)


def drift_checks(results):
    # every tracking loop meets both targets, a held drift misses the slope target,
    # and the gap case fails without the stage cap and passes with it
    checks = []
    for r in results:
        for name, summaries in r["summaries"].items():
            g_d, capped = next(tuple(v) for v in r["variants"] if variant_name(v) == name)
            main = summaries["all"] if "all" in summaries else None
            if main is None or main["bursts"] == 0:
                checks.append(("L %d %s: no bursts" % (r["prefix"], name), False))
                continue
            if kind_only(summaries, "gap"):
                gap = summaries["gap"]
                if capped:
                    checks.append(("L %d gap %s: %d of %d within the slope limit"
                                   % (r["prefix"], name, gap["slope_within"], gap["bursts"]),
                                   gap["slope_within"] == gap["bursts"]))
                else:
                    checks.append(("L %d gap %s: %d of %d within the slope limit"
                                   % (r["prefix"], name, gap["slope_within"], gap["bursts"]),
                                   gap["slope_within"] == 0))
                continue
            carrier = main["carrier_within"] >= SHARE * main["bursts"]
            slope = main["slope_within"] >= SHARE * main["bursts"]
            label = "L %d %s: carrier %s, slope %s of %d" % (r["prefix"], name, share(main, "carrier_within"),
                                                             share(main, "slope_within"), main["bursts"])
            if g_d == HOLD:
                checks.append((label + ", must miss the slope target", not slope))
            else:
                checks.append((label, carrier and slope))
    return checks


def kind_only(summaries, kind):
    return set(summaries) == {"all", kind}


def drift_main(args, began):
    variants = [(g_d, not args.no_stage_cap) for g_d in args.drift_gains]
    counts = {"main": args.drift_bursts, "re-ranging": args.reranging_bursts}
    counts.update({kind: args.silence_bursts for kind in SILENCES})
    results = []
    for prefix in args.prefixes:
        result = measure_drift(prefix, counts, variants, args.seed, args.processes)
        results.append(result)
        with open(os.path.join(args.out, "drift%d.json" % prefix), "w") as out:
            json.dump(result, out, indent=1)
        print("prefix %d done after %.0f s" % (prefix, time.time() - began), flush=True)

    # gap case at prefix 512, with and without the stage cap
    if args.gap_bursts:
        g_d = next((g for g in args.drift_gains if g != HOLD), 4)
        result = measure_drift(512, {"gap": args.gap_bursts}, [(g_d, True), (g_d, False)],
                               args.seed, args.processes)
        results.append(result)
        with open(os.path.join(args.out, "gap512.json"), "w") as out:
            json.dump(result, out, indent=1)
        print("gap case done after %.0f s" % (time.time() - began), flush=True)

    print(drift_table(results))
    return drift_checks(results)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.perf")
    parser.add_argument("--bursts", type=int, default=500)
    parser.add_argument("--narrow", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=8)
    parser.add_argument("--prefixes", type=int, nargs="+", default=[128, 256, 512])
    parser.add_argument("--out", default="build/model/perf")
    parser.add_argument("--loop-gains", type=lambda text: int(text, 0),
                        help="LOOP_GAINS for the carrier run, reset value when left out")
    parser.add_argument("--drift", action="store_true", help="sampling-clock drift run instead of the carrier run")
    parser.add_argument("--drift-bursts", type=int, default=200)
    parser.add_argument("--silence-bursts", type=int, default=20, help="per silence kind")
    parser.add_argument("--reranging-bursts", type=int, default=40)
    parser.add_argument("--gap-bursts", type=int, default=8)
    parser.add_argument("--drift-gains", type=int, nargs="+", default=[4, HOLD], help="G_D values, 15 holds")
    parser.add_argument("--no-stage-cap", action="store_true",
                        help="drift sets with the stage read as stored, as without the elapsed-time cap")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    began = time.time()

    if args.drift:
        checks = drift_main(args, began)
    else:
        results = []
        for prefix in args.prefixes:
            result = measure(prefix, args.bursts, args.narrow, args.seed, args.processes, args.loop_gains)
            results.append(result)
            with open(os.path.join(args.out, "prefix%d.json" % prefix), "w") as out:
                json.dump(result, out, indent=1)
            print("prefix %d done after %.0f s" % (prefix, time.time() - began), flush=True)
        print(table(results))
        checks = [("L %d carrier target" % r["prefix"], r["target_met"]) for r in results]
        checks += [("L %d one-minislot bursts undetected" % r["prefix"], r["narrow"]["detected"] == 0)
                   for r in results]

    for label, passed in checks:
        print("%s  %s" % ("PASS" if passed else "FAIL", label))
    passed = sum(ok for _label, ok in checks)
    print("%.0f s" % (time.time() - began))
    print("%d passed, %d failed" % (passed, len(checks) - passed))
    return 0 if checks and passed == len(checks) else 1


if __name__ == "__main__":
    sys.exit(main())
