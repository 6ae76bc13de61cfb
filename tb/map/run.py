import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
GENERATORS = {"burst_map": "gen_burst_map.py", "range_state": "gen_range_state.py",
              "rotator": "gen_rotator.py"}
TESTS = ["tests/model/test_burst_map.py", "tests/model/test_state.py", "tests/model/test_rotator.py"]


def run(command, timeout):
    try:
        done = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        return 1, str(error)
    return done.returncode, done.stdout + done.stderr


def main(build, units):
    passed = failed = 0
    for unit in units:
        folder = os.path.join(build, unit, "vectors")
        code, text = run([sys.executable, os.path.join(HERE, GENERATORS[unit]), folder], 300)
        if code == 0:
            code, text = run([os.path.join(build, unit, "tb"), "+dir=" + folder], 600)
        if code == 0 and "PASS" in text:
            passed += 1
            print("PASS tb_%s" % unit)
        else:
            failed += 1
            print("FAIL tb_%s\n%s" % (unit, text.strip()[-2000:]))

    code, text = run([sys.executable, "-m", "pytest", "-q"] + TESTS, 600)
    counts = {word: int(n) for n, word in re.findall(r"(\d+) (passed|failed|error)", text)}
    if not counts:
        failed += 1
        print("FAIL pytest\n%s" % text.strip()[-2000:])
    else:
        passed += counts.get("passed", 0)
        failed += counts.get("failed", 0) + counts.get("error", 0)
        if code != 0 and not counts.get("failed") and not counts.get("error"):
            failed += 1
        if code != 0:
            print(text.strip()[-3000:])

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
