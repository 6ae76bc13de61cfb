import argparse
import json
import multiprocessing
import os
import sys
import time

import numpy as np

from model import burst_gen as gen
from model import cases
from model import core
from model.lane import Lane

SPACING = 1 << 21
LIMIT = 0.02
SHARE = 0.95
START_OFFSET = 1024


def edge_phase_error(symbols, minislots):
    # residual slope of the rotated pilots over the longest baseline the grant allows,
    # as the phase it leaves at the grant edge
    pilots = np.array(sorted(b for j in minislots for b in (gen.minislot_start(j), gen.minislot_start(j) + 8)),
                      dtype=np.int64)
    k = gen.SUBCARRIER[pilots]
    order = np.argsort(k)
    pilots, k = pilots[order], k[order]
    centre = gen.centre_index(minislots)
    edge = max(centre - k[0], k[-1] + 8 - centre)
    spacing = max(d for d in (8, 64, 512) if d <= max(8, (k[-1] - k[0]) // 2))
    position = {int(value): index for index, value in enumerate(k)}
    later = [i for i, value in enumerate(k) if int(value) - spacing in position]
    earlier = [position[int(k[i]) - spacing] for i in later]

    total = 0j
    for out_i, out_q in symbols:
        values = (np.asarray(out_i)[pilots] + 1j * np.asarray(out_q)[pilots]) * gen.PILOT_SIGN[pilots]
        total += np.sum(values[later] * np.conj(values[earlier]))
    return float(np.angle(total) / spacing * edge)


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
        taken = set(range(first, first + width))
        others = [m for m in rng.permutation(256).tolist() if m != owner][:4]
        for other in others:
            size = int(rng.integers(4, 17))
            start = int(rng.integers(0, gen.MINISLOTS - size + 1))
            slots = set(range(start, start + size))
            if slots & taken:
                continue
            taken |= slots
            grants[str(other)] = [[start, start + size - 1]]
            modems[str(other)] = {"tau": float(rng.uniform(-gen.B, prefix - gen.B)),
                                  "eps": float(rng.uniform(-0.5, 0.5)),
                                  "preset": {"tau_error": float(rng.normal(0, 0.3)),
                                             "eps_error": float(rng.normal(0, 0.005))}}
        frames.append({"prefix": prefix, "grants": grants})

    return owner, {"start_offset": START_OFFSET, "frames": frames, "modems": modems}


def run_burst(job):
    prefix, seed, index, width, data_frame = job
    owner, spec = burst_spec(prefix, seed, index, width, data_frame)
    port = gen.parse_port(spec, gen.port_rng(seed, index), min_ranging_width=width)
    signal = gen.generate(port, seed, 1 + index)

    length = gen.port_length(port)
    setup, later = cases.port_writes(0, port, length, {})
    regs = setup + [(0, "W", core.lane_address(0, 0), 1)] + sorted(later, key=lambda r: r[0])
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
    with multiprocessing.Pool(min(processes, 4)) as pool:
        return pool.map(run_burst, jobs, chunksize=4)


def measure_bursts(prefix, bursts, seed=1, processes=4):
    outcomes = run([(prefix, seed, index, gen.MIN_RANGING_WIDTH, True) for index in range(bursts)], processes)
    final = summarize(outcomes, "final_error")
    return {"prefix": prefix,
            "ranging": summarize(outcomes, "ranging_error"),
            "final": final,
            "worst": summarize(outcomes, "worst_error"),
            "target_met": final["within"] >= SHARE * final["bursts"],
            "outcomes": outcomes}


def measure_narrow(prefix, bursts, seed=1, processes=4):
    outcomes = run([(prefix, seed + 1000, index, 1, False) for index in range(bursts)], processes)
    return {"prefix": prefix, "bursts": bursts,
            "detected": sum(o["detected"] for o in outcomes), "outcomes": outcomes}


def measure(prefix, bursts, narrow, seed=1, processes=4):
    result = measure_bursts(prefix, bursts, seed, processes)
    result["narrow"] = measure_narrow(prefix, narrow, seed, processes)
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


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.perf")
    parser.add_argument("--bursts", type=int, default=500)
    parser.add_argument("--narrow", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--processes", type=int, default=4)
    parser.add_argument("--prefixes", type=int, nargs="+", default=[128, 256, 512])
    parser.add_argument("--out", default="build/model/perf")
    args = parser.parse_args(argv)
    os.makedirs(args.out, exist_ok=True)
    began = time.time()

    results = []
    for prefix in args.prefixes:
        result = measure(prefix, args.bursts, args.narrow, args.seed, args.processes)
        results.append(result)
        with open(os.path.join(args.out, "prefix%d.json" % prefix), "w") as out:
            json.dump(result, out, indent=1)
        print("prefix %d done after %.0f s" % (prefix, time.time() - began), flush=True)

    print(table(results))
    passed = sum(r["target_met"] for r in results) + sum(r["narrow"]["detected"] == 0 for r in results)
    print("%.0f s" % (time.time() - began))
    print("%d passed, %d failed" % (passed, 2 * len(results) - passed))
    return 0 if passed == 2 * len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
