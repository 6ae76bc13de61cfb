#!/usr/bin/env python3

import argparse
import re
import subprocess
import sys

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")


def run_one(command, timeout, show=False):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except FileNotFoundError:
        return 0, 1, "binary not found"
    except subprocess.TimeoutExpired:
        return 0, 1, "timed out after %d s" % timeout
    output = result.stdout + result.stderr
    closing = [CLOSING.match(line.strip()) for line in output.splitlines()]
    closing = [m for m in closing if m]
    if not closing:
        return 0, 1, "no closing line (exit %d)\n%s" % (result.returncode, output[-2000:])
    passed, failed = int(closing[-1].group(1)), int(closing[-1].group(2))
    if result.returncode != 0 and failed == 0:
        failed = 1
    note = output if show else ("" if failed == 0 else output[-3000:])
    return passed, failed, note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("binaries", nargs="+")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1])
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--plusarg", action="append", default=[])
    parser.add_argument("--show", action="store_true", help="print every run's output")
    options = parser.parse_args()

    total_passed = total_failed = 0
    for binary in options.binaries:
        for seed in options.seeds:
            command = [binary, "+seed=%d" % seed, "+verilator+seed+%d" % seed] + ["+" + arg for arg in options.plusarg]
            passed, failed, note = run_one(command, options.timeout, options.show)
            print("%s seed %d: %d passed, %d failed" % (binary, seed, passed, failed))
            if note:
                print(note)
            total_passed += passed
            total_failed += failed

    print("%d passed, %d failed" % (total_passed, total_failed))
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
