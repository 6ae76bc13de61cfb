#!/usr/bin/env python3
"""Run the LVDS testbench cases two at a time and sum their closing lines."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")

# name, testbench, plusargs
CASES = [
    ("models", "models", []),
    ("align seed 1", "lvds", ["+test=align", "+seed=1"]),
    ("align seed 2", "lvds", ["+test=align", "+seed=2"]),
    ("align seed 3", "lvds", ["+test=align", "+seed=3"]),
    ("align +100 ppm", "lvds", ["+test=align", "+seed=4", "+ppm=100"]),
    ("align -100 ppm", "lvds", ["+test=align", "+seed=5", "+ppm=-100"]),
    ("align +300 ppm", "lvds", ["+test=align", "+seed=6", "+ppm=300"]),
    ("align -300 ppm", "lvds", ["+test=align", "+seed=7", "+ppm=-300"]),
    ("long 0 ppm", "lvds", ["+test=long", "+seed=8", "+train_min=65536", "+run_us=1000"]),
    ("long +100 ppm", "lvds", ["+test=long", "+seed=9", "+ppm=100", "+train_min=65536", "+run_us=1000"]),
    ("long -100 ppm", "lvds", ["+test=long", "+seed=10", "+ppm=-100", "+train_min=65536", "+run_us=1000"]),
    ("dropout 0 ppm", "lvds", ["+test=dropout", "+seed=11"]),
    ("dropout +300 ppm", "lvds", ["+test=dropout", "+seed=12", "+ppm=300"]),
    ("slip seed 13", "lvds", ["+test=slip", "+seed=13"]),
    ("slip -100 ppm", "lvds", ["+test=slip", "+seed=14", "+ppm=-100"]),
    ("word reset seed 15", "lvds", ["+test=word_reset", "+seed=15"]),
    ("word reset +100 ppm", "lvds", ["+test=word_reset", "+seed=16", "+ppm=100"]),
    ("files", "lvds", ["+test=files", "+seed=17", "+files={samples}"]),
]


def run_case(command, timeout):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        return 0, 1, "binary not found: %s" % command[0]
    except subprocess.TimeoutExpired:
        return 0, 1, "timed out after %d s" % timeout
    output = result.stdout + result.stderr
    closing = [CLOSING.match(line.strip()) for line in output.splitlines()]
    closing = [match for match in closing if match]
    if not closing:
        return 0, 1, "no closing line (exit %d)\n%s" % (result.returncode, output[-3000:])
    passed, failed = int(closing[-1].group(1)), int(closing[-1].group(2))
    if result.returncode != 0 or passed == 0:
        failed = max(failed, 1)
    return passed, failed, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lvds", required=True, help="tb_lvds binary")
    parser.add_argument("--models", required=True, help="tb_ecp5_models binary")
    parser.add_argument("--samples", required=True, help="folder with lane<l>.in files")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--only", help="run the cases whose name contains this text")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()

    logs = pathlib.Path(options.logs)
    logs.mkdir(parents=True, exist_ok=True)
    binaries = {"lvds": options.lvds, "models": options.models}
    cases = [case for case in CASES if not options.only or options.only in case[0]]
    if not cases:
        print("no case matches %r" % options.only)
        print("0 passed, 1 failed")
        return 1

    total_passed = total_failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        futures = []
        for name, bench, plusargs in cases:
            command = [binaries[bench]] + [arg.format(samples=options.samples) for arg in plusargs]
            futures.append((name, pool.submit(run_case, command, options.timeout)))
        for name, future in futures:
            passed, failed, output = future.result()
            (logs / (name.replace(" ", "_").replace("+", "p").replace("-", "m") + ".log")).write_text(output)
            print("%-22s %d passed, %d failed" % (name, passed, failed))
            if failed:
                print("\n".join(line for line in output.splitlines() if "FAIL" in line or "rror" in line)
                      or output[-2000:])
            total_passed += passed
            total_failed += failed

    print("%d passed, %d failed" % (total_passed, total_failed))
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
