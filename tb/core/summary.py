import argparse
import os
import re
import sys

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$")
STATUS = re.compile(r"^exit status (\d+)$")
DIGEST = re.compile(r"^output digest ([0-9a-f]+) over (\d+) words$")
DEADLINE = re.compile(r"^deadline lane \d prefix (\d+): (\d+) commits, min (\d+) mean [0-9.]+ max (\d+) clocks")


def read_log(path):
    # closing counts, exit status, digest and deadline lines of one run
    try:
        lines = open(path).read().splitlines()
    except OSError:
        return None
    found = {"closing": None, "status": None, "digest": None, "deadline": []}
    for line in lines:
        line = line.strip()
        if CLOSING.match(line):
            found["closing"] = tuple(int(v) for v in CLOSING.match(line).groups())
        elif STATUS.match(line):
            found["status"] = int(STATUS.match(line).group(1))
        elif DIGEST.match(line):
            found["digest"] = DIGEST.match(line).groups()
        elif DEADLINE.match(line):
            found["deadline"].append(tuple(int(v) for v in DEADLINE.match(line).groups()))
    return found


def judge(path):
    # a run passes only with a closing line, no failed check and exit status 0
    found = read_log(path)
    if found is None:
        print("%s: missing" % path)
        return 0, 1, None
    if found["closing"] is None:
        print("%s: no closing line, exit status %s" % (path, found["status"]))
        return 0, 1, found
    passed, failed = found["closing"]
    if found["status"] != 0 and failed == 0:
        print("%s: exit status %s with no failed check" % (path, found["status"]))
        failed = 1
    print("%s: %d passed, %d failed" % (path, passed, failed))
    return passed, failed, found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build")
    parser.add_argument("cases", nargs="+")
    parser.add_argument("--asic", action="store_true", help="also judge the ASIC-model runs and their digests")
    args = parser.parse_args()

    passed = failed = 0
    deadline = {}
    for case in args.cases:
        run_passed, run_failed, fpga = judge(os.path.join(args.build, "fpga", case + ".log"))
        passed += run_passed
        failed += run_failed
        for prefix, count, low, high in (fpga or {}).get("deadline", []):
            total, least, most = deadline.get(prefix, (0, low, high))
            deadline[prefix] = (total + count, min(least, low), max(most, high))
        if not args.asic:
            continue

        run_passed, run_failed, asic = judge(os.path.join(args.build, "asic", case + ".log"))
        passed += run_passed
        failed += run_failed
        fpga_digest = fpga["digest"] if fpga else None
        asic_digest = asic["digest"] if asic else None
        if fpga_digest is not None and fpga_digest == asic_digest:
            passed += 1
        else:
            failed += 1
            print("%s: outputs differ between the FPGA and ASIC wrappers (%s, %s)" % (case, fpga_digest, asic_digest))

    for prefix in sorted(deadline):
        total, least, most = deadline[prefix]
        print("deadline prefix %d: %d commits, %d to %d clocks" % (prefix, total, least, most))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
