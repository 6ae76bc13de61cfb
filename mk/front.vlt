`verilator_config

// The tag arrives whole, and each unit reads only the fields it needs.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/range_corr.v" -match "*'s_tag'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/window_buf.v" -match "*'s_tag'*"

// The low six bits of each product are dropped by asr(., 6).
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/range_corr.v" -match "*'prod_sum'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/range_corr.v" -match "*'prod_diff'*"

// log2q keeps the 8 bits after the leading one.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/range_corr.v" -match "*'log_norm'*"

// The FPGA clock gate passes clk through, so en and test_en have no load.
lint_off -rule UNUSEDSIGNAL -file "*rtl/wrap/clk_gate.v" -match "*'en'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/wrap/clk_gate.v" -match "*'test_en'*"

// The silicon gate model is a latch by design.
lint_off -rule LATCH -file "*sim/asic/clk_gate.v"
