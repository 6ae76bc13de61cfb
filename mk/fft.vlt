`verilator_config

// The FPGA clock gate passes clk through, so en and test_en have no load.
lint_off -rule UNUSEDSIGNAL -file "*rtl/wrap/clk_gate.v" -match "*'en'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/wrap/clk_gate.v" -match "*'test_en'*"

// rnd(x, 1) of a 19-bit butterfly sum always fits 18 bits, so the top bits of the halved value are dropped.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/fft_bf.v" -match "*'halved'*"

// The low 15 bits of a twiddle sum only carry into the rounding bit and are not kept.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/fft_twiddle.v" -match "*'real_next'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/fft_twiddle.v" -match "*'imag_next'*"
