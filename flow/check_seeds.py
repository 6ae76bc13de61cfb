import subprocess
import sys

# The committed seed must meet every clock, and at least one other seed too.
committed = sys.argv[1]
folders = sys.argv[2:]
passing = []
for folder in folders:
    result = subprocess.run([sys.executable, "flow/check_timing.py", folder], capture_output=True, text=True)
    if result.returncode == 0:
        passing.append(folder)
committed_ok = any(folder.endswith("seed" + committed) for folder in passing)
others_ok = any(not folder.endswith("seed" + committed) for folder in passing)
print("seeds meeting every clock: %s" % (", ".join(passing) or "none"))
print("%d passed, %d failed" % (int(committed_ok) + int(others_ok), int(not committed_ok) + int(not others_ok)))
sys.exit(0 if committed_ok and others_ok else 1)
