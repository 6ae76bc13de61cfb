import os
import shutil
import subprocess
import sys

from run import ENV, GENERATORS, ROOT, run

# unit, file, original text, planted text
FAULTS = [
    ("rotator", "rtl/core/rotator.v",
     "wrap[9] ? rho_step - {alpha_group[20:0], 11'd0} :", "wrap[9] ? rho_step :"),
    ("burst_map", "rtl/core/burst_map.v",
     "b_j == b_info[20:14]", "b_j == b_info[13:7]"),
    ("range_state", "rtl/core/range_state.v",
     "wire locked_host = lock_valid && lock_modem == host_modem;", "wire locked_host = 1'b0;"),
    ("cordic_vec", "rtl/core/cordic_vec.v",
     "z <= y_in[19] ? -24'sd2097152 : 24'sd2097152;", "z <= y_in[19] ? 24'sd2097152 : -24'sd2097152;"),
    ("fft2048", "rtl/core/fft_twiddle.v",
     "rounded = value[20:1] + {19'd0, value[0]};", "rounded = value[20:1];"),
    ("pilot_est", "rtl/core/pilot_est.v",
     "!partner_wide[8] && (partner[7] == index[7]);", "!partner_wide[8];"),
    ("loop_update", "rtl/core/loop_update.v", "15'd29127", "15'd29128"),
    ("sym_timing", "rtl/core/sym_timing.v",
     "wire [1:0]  lcode_now  = frame_now ? prefix_code : lcode;", "wire [1:0]  lcode_now  = prefix_code;"),
    ("range_corr", "rtl/core/range_corr.v", "acc_re <= acc_re + hold_re;", "acc_re <= hold_re;"),
    ("window_buf", "rtl/core/window_buf.v",
     "wire shifted    = corr_win_valid && (corr_win_frame == tag_prev[15:0]);", "wire shifted    = corr_win_valid;"),
]


def main(build, units):
    caught = missed = 0
    for unit, path, original, planted in FAULTS:
        if units and unit not in units:
            continue
        folder = os.path.join(build, "faults", unit)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)

        # scratch copy with the fault, in place of the original in the file list
        text = open(os.path.join(ROOT, path)).read()
        if text.count(original) != 1:
            print("%-12s fault site not found in %s" % (unit, path))
            missed += 1
            continue
        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as f:
            f.write(text.replace(original, planted))
        sources = subprocess.run(["make", "--no-print-directory", "-s", "utest-sources-" + unit], cwd=ROOT,
                                 capture_output=True, text=True).stdout.split()
        sources = [copy if s == path else s for s in sources]

        build_log = os.path.join(folder, "build.log")
        done = subprocess.run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-WIDTH",
                               "--top-module", "tb_" + unit, "-Mdir", os.path.join(folder, "obj"), "-o", "tb",
                               "tb/unit/tb_%s.sv" % unit] + sources, cwd=ROOT, env=ENV, capture_output=True,
                              text=True)
        with open(build_log, "w") as f:
            f.write(done.stdout + done.stderr)
        if done.returncode != 0:
            print("%-12s build failed, see %s" % (unit, build_log))
            missed += 1
            continue

        # a fault counts as caught only beyond what the unmodified RTL already fails
        run([sys.executable, os.path.join(ROOT, "tb", "unit", GENERATORS[unit]), folder],
            os.path.join(folder, "generator.log"))
        _, baseline, _, _ = run([os.path.join(build, unit, "obj", "tb"), "+dir=" + folder],
                                os.path.join(folder, "baseline.log"))
        passed, failed, code, text = run([os.path.join(folder, "obj", "tb"), "+dir=" + folder],
                                         os.path.join(folder, "testbench.log"))
        first = next((line for line in text.splitlines() if line.startswith("FAIL")), "")
        if code == 124:
            missed += 1
            print("%-12s TIME-OUT %s, the run neither passed nor failed" % (unit, planted))
        elif failed > baseline and code != 0:
            caught += 1
            print("%-12s caught   %d failed, %d without the fault   %s" % (unit, failed, baseline, first[:80]))
        else:
            missed += 1
            print("%-12s MISSED   %s" % (unit, planted))
    print("%d passed, %d failed" % (caught, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
