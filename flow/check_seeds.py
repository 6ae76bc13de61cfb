import os
import subprocess
import sys

# A seed passes when it meets every clock, setup and hold, and its crossings,
# I/O registers and falling-edge input transfers are in bound. The committed
# seed must pass, and at least one other too.
committed = sys.argv[1]
folders = sys.argv[2:]
if not folders:
    raise SystemExit("check_seeds: no seed folders given")


def run(command):
    return subprocess.run([sys.executable] + command, capture_output=True, text=True)


def check(command):
    return run(command).returncode == 0


passing = []
for folder in folders:
    if not os.path.isfile(os.path.join(folder, "report.json")):
        print("%s: no routed result, failed" % folder)
        continue
    result = run(["flow/check_timing.py", folder])
    timing = result.returncode == 0
    crossings = check(["flow/check_crossings.py", os.path.join(folder, "crossings.json")])
    io_regs = check(["flow/check_io_regs.py", "doc/io_timing.rst", os.path.join(folder, "routed.json")])
    transfer = check(["flow/check_fall_transfer.py", folder])
    verdict = "passed" if timing and crossings and io_regs and transfer else "failed"
    print("%s: setup and hold %s, crossings %s, I/O registers %s, falling-edge transfers %s, %s" % (
        folder, "met" if timing else "missed", "in bound" if crossings else "out of bound",
        "in place" if io_regs else "misplaced", "in bound" if transfer else "out of bound", verdict))
    for line in result.stdout.splitlines():
        if line.startswith("  "):
            print(line)
    if result.returncode not in (0, 1):
        print("  check_timing.py ended with %d: %s" % (result.returncode, result.stderr.strip()[-300:]))
    if verdict == "passed":
        passing.append(folder)

committed_ok = any(os.path.basename(folder.rstrip("/")) == "seed" + committed for folder in passing)
others_ok = any(os.path.basename(folder.rstrip("/")) != "seed" + committed for folder in passing)
print("seeds passing: %s" % (", ".join(passing) or "none"))
print("%d passed, %d failed" % (int(committed_ok) + int(others_ok), int(not committed_ok) + int(not others_ok)))
sys.exit(0 if committed_ok and others_ok else 1)
