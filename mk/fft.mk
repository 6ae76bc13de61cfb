FFT_BUILD := $(BUILD)/fft
FFT_RTL   := rtl/core/fft2048.v rtl/core/fft_bf.v rtl/core/fft_twiddle.v rtl/core/fft_reorder.v
FFT_WRAP  := rtl/wrap/sram_2p.v rtl/wrap/rom_1p.v
FFT_TWIDDLES := $(foreach s,2 4 6 8 10,rtl/gen/fft_twiddle_s$(s).hex)

.PHONY: lint-fft test-fft ooc-fft tables-fft

# LINT
lint-fft:
	verilator --lint-only -Wall --top-module fft2048 mk/fft.vlt $(FFT_RTL) $(FFT_WRAP)
	verilator --lint-only -Wall --top-module cordic_vec mk/fft.vlt rtl/core/cordic_vec.v
	verilator --lint-only -Wall --top-module rom_1p '-GINIT="rtl/gen/sine_q15.hex"' mk/fft.vlt rtl/wrap/rom_1p.v
	for w in sram_2p clk_gate clk_div4; do \
		verilator --lint-only -Wall --top-module $$w mk/fft.vlt rtl/wrap/$$w.v || exit 1; \
	done

# GENERATED TWIDDLES
tables-fft:
	$(PYTHON) -m model.fft rtl/gen
	git diff --exit-code -- $(FFT_TWIDDLES)

# SELF-CHECKS
test-fft:
	$(PYTHON) tb/fft/run_tests.py --build $(FFT_BUILD)

# OUT-OF-CONTEXT TIMING
$(FFT_BUILD)/ooc/fft2048.json: $(FFT_RTL) $(FFT_WRAP) $(FFT_TWIDDLES)
	mkdir -p $(FFT_BUILD)/ooc
	yosys -q -l $(FFT_BUILD)/ooc/fft2048_synth.log -p "read_verilog $(FFT_RTL) $(FFT_WRAP); synth_ecp5 -top fft2048 -json $@"

$(FFT_BUILD)/ooc/cordic_vec.json: rtl/core/cordic_vec.v rtl/gen/cordic_atan.vh
	mkdir -p $(FFT_BUILD)/ooc
	yosys -q -l $(FFT_BUILD)/ooc/cordic_vec_synth.log -p "read_verilog rtl/core/cordic_vec.v; synth_ecp5 -top cordic_vec -json $@"

$(FFT_BUILD)/ooc/%_report.json: $(FFT_BUILD)/ooc/%.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --out-of-context --freq 68 \
		--placer static --threads 1 --report $@ --log $(FFT_BUILD)/ooc/$*_pnr.log

ooc-fft: $(FFT_BUILD)/ooc/fft2048_report.json $(FFT_BUILD)/ooc/cordic_vec_report.json
	$(PYTHON) tb/fft/ooc_report.py 68 $^
