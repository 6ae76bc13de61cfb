import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", ".."))

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed\s*$")

# Phases each lane counts between its enable and the first replayed sample
# with the host sequence of the main test. START_OFFSET is raised by them so
# that the lanes see the case as written, and the comparison runs the model
# again whenever a run measures other values.
LEADS = ["+lead0=22", "+lead1=18", "+lead2=13", "+lead3=9"]

# Lane 2's modem 20 has grants in frame 0 only, so its record holds still
# through frame 1, where the main run reads it.
MID_RECORD = ["+mid_lane=2", "+mid_modem=20", "+mid_frame=1", "+mid_symbol=2"]

# name, test, case or None, plusargs, compared with the model afterwards
RUNS = {
    "main": ("main", "top_main", ["+lvds_ppm=250", "+ref_ppm=-20", "+seed=1"] + LEADS + MID_RECORD, True),
    "r1_0ppm": ("r1", None, ["+lvds_ppm=0", "+ref_ppm=0", "+seed=2", "+loss", "+held"], False),
    "r1_p100": ("r1", None, ["+lvds_ppm=100", "+ref_ppm=0", "+seed=3"], False),
    "r1_m100": ("r1", None, ["+lvds_ppm=-100", "+ref_ppm=0", "+seed=4"], False),
    "r5": ("r5", "top_main", ["+lvds_ppm=-150", "+ref_ppm=10", "+seed=5"], False),
    "smoke": ("main", "top_main", ["+lvds_ppm=100", "+ref_ppm=0", "+seed=6", "+replay_cut=9000",
                                   "+trace_lane=0", "+trace_frame=0", "+trace_symbol=0", "+tail_reads=75"] + LEADS, True),
    "rates": ("rates", None, ["+lvds_ppm=0", "+ref_ppm=0", "+seed=7"], False),
    "r6": ("r6", None, ["+lvds_ppm=0", "+ref_ppm=0", "+seed=8"], False),
    "iface_capture": ("iface_capture", None, ["+lvds_ppm=-50", "+ref_ppm=0", "+seed=9", "+limit_us=8000"], False),
    "iface_host": ("iface_host", None, ["+lvds_ppm=50", "+ref_ppm=0", "+seed=10", "+limit_us=8000"], False),
}

SPEED = ["+jitter_ps=0", "+skew_levels=4"]


def closing_counts(path):
    # the last closing line of a log, or None when there is none
    counts = None
    if not os.path.exists(path):
        return None
    with open(path, errors="replace") as source:
        for line in source:
            match = CLOSING.match(line.strip())
            if match:
                counts = (int(match.group(1)), int(match.group(2)))
    return counts


def make_case(name, folder, log):
    # Written again for every run, because a folder from an older case or
    # model would be compared without complaint.
    target = os.path.join(folder, name)
    shutil.rmtree(target, ignore_errors=True)
    with open(log, "w") as out:
        code = subprocess.call([sys.executable, "-m", "model.cases",
                                os.path.join(ROOT, "tests", "cases", name + ".json"), target],
                               cwd=ROOT, stdout=out, stderr=subprocess.STDOUT)
    if code != 0:
        raise RuntimeError("model.cases failed for %s, see %s" % (name, log))
    return target


def run_one(name, binary, cases, out_root, timeout, extra):
    test, case, plusargs, compare = RUNS[name]
    out = os.path.join(out_root, name)
    os.makedirs(out, exist_ok=True)
    for stale in os.listdir(out):
        os.remove(os.path.join(out, stale))
    log = os.path.join(out, "tb.log")
    args = [binary, "+test=" + test, "+out=" + out] + plusargs + SPEED + extra
    if case is not None:
        args.append("+case=" + cases[case])
    start = time.time()
    with open(log, "w") as output:
        output.write(" ".join(args) + "\n")
        output.flush()
        try:
            code = subprocess.call(args, cwd=ROOT, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            output.write("time-out after %d s\n" % timeout)
            code = -1
    elapsed = time.time() - start
    passed, failed = 0, 0
    notes = []
    counts = closing_counts(log)
    if counts is None:
        failed += 1
        notes.append("no closing line")
    else:
        passed += counts[0]
        failed += counts[1]
    if code != 0 and (counts is None or counts[1] == 0):
        failed += 1
        notes.append("exit code %d" % code)
    if compare:
        check_log = os.path.join(out, "check.log")
        if counts is None:
            failed += 1
            notes.append("model comparison not run")
        else:
            with open(check_log, "w") as output:
                code = subprocess.call([sys.executable, os.path.join(HERE, "check_top.py"), "--case", cases[case],
                                        "--run", out], cwd=ROOT, stdout=output, stderr=subprocess.STDOUT)
            counts = closing_counts(check_log)
            if counts is None:
                failed += 1
                notes.append("model comparison gave no closing line")
            else:
                passed += counts[0]
                failed += counts[1]
                if code != 0 and counts[1] == 0:
                    failed += 1
                    notes.append("model comparison exit code %d" % code)
    return name, passed, failed, elapsed, notes


def main(argv):
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--runs", nargs="+", default=["main", "r1_0ppm", "r1_p100", "r1_m100", "r5"])
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--plusarg", action="append", default=[])
    args = parser.parse_args(argv)

    for name in args.runs:
        if name not in RUNS:
            print("unknown run %s" % name)
            print("0 passed, 1 failed")
            return 1
    if not os.path.exists(args.binary):
        print("missing testbench binary %s" % args.binary)
        print("0 passed, 1 failed")
        return 1

    os.makedirs(args.out, exist_ok=True)
    cases = {}
    for name in args.runs:
        case = RUNS[name][1]
        if case is not None and case not in cases:
            cases[case] = make_case(case, os.path.join(args.out, "cases"), os.path.join(args.out, case + ".log"))

    extra = ["+" + p.lstrip("+") for p in args.plusarg]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda n: run_one(n, os.path.abspath(args.binary), cases, args.out,
                                                  args.timeout, extra), args.runs))

    total_passed = 0
    total_failed = 0
    for name, passed, failed, elapsed, notes in results:
        total_passed += passed
        total_failed += failed
        print("%-8s %6d passed %4d failed %6.0f s %s" % (name, passed, failed, elapsed, "; ".join(notes)))
    print("%d passed, %d failed" % (total_passed, total_failed))
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
