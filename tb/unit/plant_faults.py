import os
import shutil
import subprocess
import sys

from run import ENV, GENERATORS, ROOT, run

# name, unit, file, original text, planted text
FAULTS = [
    ("rotator", "rotator", "rtl/core/rotator.v",
     "wire wrap1      = v[1] & cand1 & ~grp1 & bin1 == 11'd1024;", "wire wrap1      = 1'b0;"),
    ("burst_map", "burst_map", "rtl/core/burst_map.v",
     "b_j == b_info[20:14]", "b_j == b_info[13:7]"),
    ("range_state", "range_state", "rtl/core/range_state.v",
     "wire host_ready = host_valid && !(host_behind && loop_is_host) && !host_blocked && !host_rng_first;",
     "wire host_ready = host_valid && !host_blocked && !host_rng_first;"),
    ("cordic_vec", "cordic_vec", "rtl/core/cordic_vec.v",
     "z <= y_in[19] ? -24'sd2097152 : 24'sd2097152;", "z <= y_in[19] ? 24'sd2097152 : -24'sd2097152;"),
    ("fft2048", "fft2048", "rtl/core/fft_twiddle.v",
     "partial <= 36'sd32768;", "partial <= 36'sd0;"),
    ("pilot_est", "pilot_est", "rtl/core/pilot_est.v",
     "!partner_wide[8] && (partner[7] == index[7]);", "!partner_wide[8];"),
    ("loop_update", "loop_update", "rtl/core/loop_update.v", "15'd29127", "15'd29128"),
    ("sym_timing", "sym_timing", "rtl/core/sym_timing.v",
     "wire [1:0]  lcode_now  = frame_now ? prefix_code : lcode;", "wire [1:0]  lcode_now  = prefix_code;"),
    ("range_corr", "range_corr", "rtl/core/range_corr.v", "acc_re <= acc_re + hold_re;", "acc_re <= hold_re;"),
    ("window_buf", "window_buf", "rtl/core/window_buf.v",
     "wire shifted    = corr_win_valid && (corr_win_frame == tag_prev[15:0]);", "wire shifted    = corr_win_valid;"),

    # drift rules
    ("rotator_no_extrapolation", "rotator", "rtl/core/rotator.v",
     "wire signed [17:0] pa0 = grp[5] | grp[6] ? drift :", "wire signed [17:0] pa0 = grp[5] | grp[6] ? 18'sd0 :"),
    ("rotator_no_stage_cap", "rotator", "rtl/core/rotator.v",
     "stage_group  <= far20 ? 2'd0 : far17 ? {1'b0, |stage} : stage;", "stage_group  <= stage;"),
    ("rotator_unsigned_elapsed", "rotator", "rtl/core/rotator.v",
     "wire [17:0] time_high = {{2{elapsed[31]}}, elapsed[31:16]};",
     "wire [17:0] time_high = {2'b00, elapsed[31:16]};"),
    ("loop_no_stage_cap", "loop_update", "rtl/core/loop_update.v",
     "wire [1:0] stage_x = far20 ? 2'd0 : far17 ? {1'b0, |stage_old} : stage_old;",
     "wire [1:0] stage_x = stage_old;"),
    ("loop_unsigned_elapsed", "loop_update", "rtl/core/loop_update.v",
     "mb_0 <= {{3{elapsed[31]}}, elapsed[31:17]};", "mb_0 <= {3'd0, elapsed[31:17]};"),
    ("loop_drift_every_commit", "loop_update", "rtl/core/loop_update.v",
     "wire drift_take = next_symbol && gain_drift != 4'd15 &&", "wire drift_take = gain_drift != 4'd15 &&"),
    ("ranging_no_advance", "range_state", "rtl/core/range_state.v",
     "wire [31:0] rng_alpha  = {rng_backoff + {{8{walk[23]}}, walk[23:21]}, walk[20:0]};",
     "wire [31:0] rng_alpha  = {rng_backoff, 21'd0};"),
    ("host_drift_dropped", "range_state", "rtl/core/range_state.v",
     "{3'd0, staged_drift, host_flags[0], host_flags[2:1], staged_dalpha,",
     "{3'd0, 18'd0, host_flags[0], host_flags[2:1], staged_dalpha,"),

    # restart rules
    ("window_cut_unmarked", "window_buf", "rtl/core/window_buf.v", "cut <= 1'b1;", "cut <= 1'b0;"),
    ("window_cut_read_stops", "window_buf", "rtl/core/window_buf.v",
     "                if (reading)\n                    cut <= 1'b1;\n",
     "                reading <= 1'b0;\n                rd_fire <= 1'b0;\n"),
    ("window_cut_kept", "window_buf", "rtl/core/window_buf.v",
     "rd_first  <= 1'b1;\n                cut       <= 1'b0;\n", "rd_first  <= 1'b1;\n"),
    ("fft_cut_last_sample", "fft2048", "rtl/core/fft2048.v",
     "wire [73:0] entry = {in_ok && !w_cut, tag_in};", "wire [73:0] entry = {in_ok, tag_in};"),
    ("fft_cut_inner_sample", "fft2048", "rtl/core/fft2048.v",
     "else if (w_valid && (in_pos == 11'd2047 || w_cut))", "else if (w_valid && in_pos == 11'd2047)"),
    ("pilot_lprev_stored", "pilot_est", "rtl/core/pilot_est.v",
     "assign cr_lprev    = follows ? lcode_prev : tag[20:19];",
     "assign cr_lprev    = have_prev && !first_symbol ? lcode_prev : tag[20:19];"),
    ("pilot_lprev_not_first", "pilot_est", "rtl/core/pilot_est.v",
     "assign cr_lprev    = follows ? lcode_prev : tag[20:19];",
     "assign cr_lprev    = prev_usable ? lcode_prev : tag[20:19];"),
]


def main(build, units):
    caught = missed = 0
    for name, unit, path, original, planted in FAULTS:
        if units and unit not in units and name not in units:
            continue
        folder = os.path.join(build, "faults", name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)

        # scratch copy with the fault, in place of the original in the file list
        text = open(os.path.join(ROOT, path)).read()
        if text.count(original) != 1:
            print("%-24s fault site not found in %s" % (name, path))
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
            print("%-24s build failed, see %s" % (name, build_log))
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
            print("%-24s TIME-OUT %s, the run neither passed nor failed" % (name, planted))
        elif failed > baseline and code != 0:
            caught += 1
            print("%-24s caught by tb_%s, %d failed, %d without the fault   %s" % (name, unit, failed, baseline,
                                                                               first[:80]))
        else:
            missed += 1
            print("%-24s MISSED by tb_%s   %s" % (name, unit, planted))
    print("%d passed, %d failed" % (caught, missed))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2:]))
