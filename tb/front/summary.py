import os
import re
import sys


def pytest_counts(text):
    tail = text.strip().splitlines()[-1] if text.strip() else ""
    counts = {key: int(value) for value, key in re.findall(r"(\d+) (passed|failed|errors?)", tail)}
    if "passed" not in counts and "failed" not in counts:
        return 0, 1, "no pytest summary"
    failed = counts.get("failed", 0) + counts.get("error", 0) + counts.get("errors", 0)
    return counts.get("passed", 0), failed, tail


def testbench_counts(text):
    found = re.findall(r"^tb_front: (\d+) passed, (\d+) failed$", text, re.MULTILINE)
    if len(found) != 1:
        return 0, 1, "no testbench summary"
    passed, failed = (int(v) for v in found[0])
    return passed, failed, "%d passed, %d failed" % (passed, failed)


def main():
    folder = sys.argv[1]
    expected = sys.argv[2:]
    total_passed = 0
    total_failed = 0
    for name in expected:
        path = os.path.join(folder, name + ".log")
        if not os.path.exists(path):
            passed, failed, note = 0, 1, "missing log"
        else:
            with open(path) as f:
                text = f.read()
            counts = pytest_counts if name == "pytest" else testbench_counts
            passed, failed, note = counts(text)
        print("%-16s %s" % (name, note))
        total_passed += passed
        total_failed += failed
    print("%d passed, %d failed" % (total_passed, total_failed))
    sys.exit(1 if total_failed or not expected else 0)


if __name__ == "__main__":
    main()
