import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", ".."))
GENERATORS = {"rotator": "gen_rotator.py", "burst_map": "gen_burst_map.py",
              "range_state": "gen_range_state.py", "cordic_vec": "gen_cordic.py", "fft2048": "gen_fft.py",
              "pilot_est": "gen_pilot_est.py", "loop_update": "gen_loop_update.py",
              "sym_timing": "gen_sym_timing.py", "range_corr": "gen_range_corr.py", "window_buf": "gen_window_buf.py"}
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed$", re.M)

# NumPy's BLAS would otherwise take every core for the direct DFT.
ENV = dict(os.environ, OMP_NUM_THREADS="1", OPENBLAS_NUM_THREADS="1", MKL_NUM_THREADS="1")


def run(command, log, timeout=300):
    try:
        done = subprocess.run(command, cwd=ROOT, env=ENV, capture_output=True, text=True, timeout=timeout)
        code, text = done.returncode, done.stdout + done.stderr
    except OSError as error:
        code, text = 1, "could not run %s: %s\n" % (" ".join(command), error)
    except subprocess.TimeoutExpired:
        code, text = 124, "FAIL %s still running after %d s\n" % (" ".join(command), timeout)
    with open(log, "w") as f:
        f.write(text)
    found = CLOSING.findall(text)
    if not found:
        return 0, 1, code, text
    passed, failed = int(found[-1][0]), int(found[-1][1])
    if code != 0 and failed == 0:
        failed = 1
    return passed, failed, code, text


def main(build, units):
    total_passed = total_failed = 0
    for unit in units:
        folder = os.path.join(build, unit)
        os.makedirs(folder, exist_ok=True)
        steps = [("generator", [sys.executable, os.path.join(HERE, GENERATORS[unit]), folder]),
                 ("testbench", [os.path.join(folder, "obj", "tb"), "+dir=" + folder])]
        for name, command in steps:
            if name == "testbench" and not CLOSING.search(text):
                # a generator that stopped early leaves stale or partial vectors
                passed, failed, code, text = 0, 1, 1, "not run, the generator did not finish\n"
            else:
                passed, failed, code, text = run(command, os.path.join(folder, name + ".log"))
            total_passed += passed
            total_failed += failed
            print("%-12s %-9s %d passed, %d failed" % (unit, name, passed, failed))
            if failed:
                lines = [line for line in text.splitlines() if line.startswith("FAIL")] or text.splitlines()
                for line in lines[:12]:
                    print("    " + line)
    print("%d passed, %d failed" % (total_passed, total_failed))
    return 1 if total_failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
