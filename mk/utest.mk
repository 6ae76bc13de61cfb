UTEST_BUILD := $(BUILD)/utest
UTEST_UNITS := rotator burst_map range_state cordic_vec fft2048 pilot_est loop_update \
               sym_timing range_corr window_buf
UTEST_FLAGS := --binary --timing -j 2 -Wno-fatal -Wno-WIDTH

# Units are simulated with the ASIC memory and clock-gate models, and the memory
# model stops on a read and a write of one address in one clock. The shared
# CORDIC is a testbench stand-in around cordic_vec.
UTEST_RTL_rotator     := rtl/core/rotator.v sim/asic/rom_1p.v
UTEST_RTL_burst_map   := rtl/core/burst_map.v sim/asic/sram_2p.v
UTEST_RTL_range_state := rtl/core/range_state.v sim/asic/sram_2p.v
UTEST_RTL_cordic_vec  := rtl/core/cordic_vec.v
UTEST_RTL_fft2048     := rtl/core/fft2048.v rtl/core/fft_bf.v rtl/core/fft_reorder.v rtl/core/fft_twiddle.v \
                         sim/asic/sram_2p.v sim/asic/rom_1p.v
UTEST_RTL_pilot_est   := rtl/core/pilot_est.v sim/asic/sram_2p.v sim/asic/rom_1p.v
UTEST_RTL_loop_update := tb/unit/cordic_stub.sv rtl/core/loop_update.v rtl/core/loop_norm.v rtl/core/cordic_vec.v
UTEST_RTL_sym_timing  := rtl/core/sym_timing.v rtl/wrap/clk_div4.v
UTEST_RTL_range_corr  := tb/unit/cordic_stub.sv rtl/core/range_corr.v rtl/core/cordic_vec.v sim/asic/sram_2p.v \
                         sim/asic/clk_gate.v
UTEST_RTL_window_buf  := rtl/core/window_buf.v sim/asic/sram_2p.v

UTEST_BINARIES := $(foreach u,$(UTEST_UNITS),$(UTEST_BUILD)/$(u)/obj/tb)

.PHONY: lint-utest test-utest utest-binaries faults-utest

# BUILDS
define UTEST_BUILD_RULE
$(UTEST_BUILD)/$(1)/obj/tb: tb/unit/tb_$(1).sv $$(UTEST_RTL_$(1))
	mkdir -p $(UTEST_BUILD)/$(1)
	verilator $(UTEST_FLAGS) --top-module tb_$(1) -Mdir $(UTEST_BUILD)/$(1)/obj -o tb $$^ > $(UTEST_BUILD)/$(1)/build.log 2>&1 \
		|| { tail -20 $(UTEST_BUILD)/$(1)/build.log; exit 1; }
endef
$(foreach u,$(UTEST_UNITS),$(eval $(call UTEST_BUILD_RULE,$(u))))

utest-binaries: $(UTEST_BINARIES)

# TESTS
# Builds run one at a time, so at most two compile jobs run together. A unit
# whose build failed has no binary, and the runner counts it as failed.
test-utest:
	-$(MAKE) --no-print-directory -j1 -k utest-binaries
	$(PYTHON) tb/unit/run.py $(UTEST_BUILD) $(UTEST_UNITS)

# LINT
lint-utest:
	for u in $(UTEST_UNITS); do \
		verilator --lint-only -Wall --timing mk/utest.vlt --top-module tb_$$u tb/unit/tb_$$u.sv \
			$$(make --no-print-directory -s utest-sources-$$u) || exit 1; \
	done

utest-sources-%:
	@echo $(UTEST_RTL_$*)

# PLANTED FAULTS
# Each testbench must fail on its own fault in a scratch copy of the RTL.
faults-utest:
	-$(MAKE) --no-print-directory -j1 -k utest-binaries
	$(PYTHON) tb/unit/plant_faults.py $(UTEST_BUILD)
