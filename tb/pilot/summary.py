import re
import sys

# Adds up the closing lines of the given logs. A log without one counts as a failure.
passed = failed = 0
for path in sys.argv[1:]:
    try:
        text = open(path).read()
    except OSError:
        print("%s: missing" % path)
        failed += 1
        continue
    closing = [line for line in text.splitlines() if re.search(r"\d+ (passed|failed)", line)]
    if not closing:
        print("%s: no closing line" % path)
        failed += 1
        continue
    line = closing[-1]
    found_pass = re.search(r"(\d+) passed", line)
    found_fail = re.search(r"(\d+) failed", line)
    found_error = re.search(r"(\d+) errors?", line)
    run_pass = int(found_pass.group(1)) if found_pass else 0
    run_fail = (int(found_fail.group(1)) if found_fail else 0) + (int(found_error.group(1)) if found_error else 0)
    print("%s: %d passed, %d failed" % (path, run_pass, run_fail))
    passed += run_pass
    failed += run_fail

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
