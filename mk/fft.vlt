`verilator_config

// The FPGA clock gate passes clk through, so en and test_en have no load.
lint_off -rule UNUSEDSIGNAL -file "*rtl/wrap/clk_gate.v" -match "*'en'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/wrap/clk_gate.v" -match "*'test_en'*"

// rnd(x, 1) of a 19-bit butterfly sum always fits 18 bits, so the top bits of the halved values are dropped.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/fft_bf.v" -match "*'halved'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/fft_bf.v" -match "*'sum'*"

// The low bit of a butterfly sum only makes the carry into bit 1.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/fft_bf.v" -match "*'total'*"

// A halving stage is done two clocks after the read and never looks at the last slot.
lint_off -rule UNUSEDSIGNAL -file "*rtl/core/fft_bf.v" -match "*'slot'*"

