import argparse
import os
import re
import subprocess
import sys

RTL_FFT = ["rtl/core/fft2048.v", "rtl/core/fft_bf.v", "rtl/core/fft_twiddle.v", "rtl/core/fft_reorder.v"]
FPGA_WRAP = ["rtl/wrap/sram_2p.v", "rtl/wrap/rom_1p.v", "rtl/wrap/clk_gate.v", "rtl/wrap/clk_div4.v"]
ASIC_WRAP = ["sim/asic/sram_2p.v", "sim/asic/rom_1p.v", "sim/asic/clk_gate.v", "sim/asic/clk_div4.v"]
VERILATOR = ["verilator", "--binary", "--timing", "-j", "2", "-Wno-INITIALDLY", "-Wno-WIDTHEXPAND", "-Wno-WIDTHTRUNC"]
FFT_CASES = ["regular", "irregular"]


def run(command, timeout):
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=timeout)
        return result.returncode, result.stdout
    except FileNotFoundError as error:
        return 127, str(error)
    except subprocess.TimeoutExpired:
        return 124, "timed out after %d s" % timeout


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def record(self, name, ok, output=""):
        if ok:
            self.passed += 1
            print("PASS %s" % name)
        else:
            self.failed += 1
            print("FAIL %s" % name)
            print("\n".join(output.splitlines()[-15:]))


def step(tally, name, command, pattern, timeout=600, expect_fail=False):
    code, output = run(command, timeout)
    found = re.search(pattern, output, re.MULTILINE) is not None
    ok = found and ((code != 0) if expect_fail else (code == 0))
    tally.record(name, ok, output)
    return ok


def build(tally, name, folder, top, sources, defines=()):
    command = VERILATOR + list(defines) + ["--top-module", top, "-Mdir", folder, "-o", top] + sources
    code, output = run(command, 900)
    ok = code == 0 and os.path.exists(os.path.join(folder, top))
    if not ok:
        tally.record("build " + name, False, output)
    return ok


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/fft")
    parser.add_argument("--icarus", action="store_true", help="add the four-state run of one FFT case")
    args = parser.parse_args()
    out = args.build
    tally = Tally()
    env_python = [sys.executable]

    # MODEL TESTS
    code, output = run(env_python + ["-m", "pytest", "-q", "tests/model/test_fft.py", "tests/model/test_cordic.py"], 600)
    summary = re.search(r"(\d+) passed", output)
    failures = re.search(r"(\d+) (failed|error)", output)
    if summary is None or (code != 0 and failures is None):
        tally.record("pytest", False, output)
    else:
        tally.passed += int(summary.group(1))
        tally.failed += int(failures.group(1)) if failures else 0
        print("PASS pytest, %s" % output.strip().splitlines()[-1])
        if failures:
            print(output)

    # VECTORS
    vector_env = dict(os.environ, PYTHONPATH=".")
    vectors_ok = True
    for command in (["cordic", os.path.join(out, "cordic.vec")], ["fft", os.path.join(out, "vec")]):
        result = subprocess.run(env_python + ["tb/fft/vectors.py"] + command, env=vector_env,
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            tally.record("vectors " + command[0], False, result.stdout)
            vectors_ok = False

    # WRAPPERS
    wrap = os.path.join(out, "obj_wrap")
    if build(tally, "tb_wrap", wrap, "tb_wrap", ["tb/fft/tb_wrap.sv"] + FPGA_WRAP):
        step(tally, "tb_wrap fpga", [os.path.join(wrap, "tb_wrap")], r"^tb_wrap: \d+ checks passed, 0 failed")
    wrap_asic = os.path.join(out, "obj_wrap_asic")
    if build(tally, "tb_wrap asic", wrap_asic, "tb_wrap", ["tb/fft/tb_wrap.sv"] + ASIC_WRAP, ["-DASIC_MODELS", "-Wno-LATCH"]):
        step(tally, "tb_wrap asic", [os.path.join(wrap_asic, "tb_wrap")], r"^tb_wrap: \d+ checks passed, 0 failed")
        step(tally, "tb_wrap asic collision caught", [os.path.join(wrap_asic, "tb_wrap"), "+collide"],
             r"read and write of address 74 in one clock", expect_fail=True)

    # CORDIC
    cordic = os.path.join(out, "obj_cordic")
    if vectors_ok and build(tally, "tb_cordic", cordic, "tb_cordic", ["tb/fft/tb_cordic.sv", "rtl/core/cordic_vec.v"]):
        step(tally, "tb_cordic", [os.path.join(cordic, "tb_cordic"), "+vectors=" + os.path.join(out, "cordic.vec")],
             r"^tb_cordic: \d+ vectors passed, 0 failed")

    # FFT
    for mode, wrappers in (("fpga", FPGA_WRAP), ("asic", ASIC_WRAP)):
        folder = os.path.join(out, "obj_fft_" + mode)
        if vectors_ok and build(tally, "tb_fft " + mode, folder, "tb_fft", ["tb/fft/tb_fft.sv"] + RTL_FFT + wrappers[:2]):
            for case in FFT_CASES:
                step(tally, "tb_fft %s %s" % (mode, case),
                     [os.path.join(folder, "tb_fft"), "+case=" + os.path.join(out, "vec", case)],
                     r"^tb_fft .*: \d+ bins passed, 0 failed")

    if args.icarus and vectors_ok:
        image = os.path.join(out, "tb_fft_icarus.vvp")
        code, output = run(["iverilog", "-g2012", "-o", image, "tb/fft/tb_fft.sv"] + RTL_FFT + ASIC_WRAP[:2], 300)
        if code != 0:
            tally.record("build tb_fft icarus", False, output)
        else:
            step(tally, "tb_fft icarus asic regular", ["vvp", "-n", image, "+case=" + os.path.join(out, "vec", "regular")],
                 r"^tb_fft .*: \d+ bins passed, 0 failed", timeout=1800)

    print("%d passed, %d failed" % (tally.passed, tally.failed))
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
