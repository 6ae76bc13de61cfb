FRONT_OUT   := $(BUILD)/front
FRONT_RTL   := rtl/core/sym_timing.v rtl/core/range_corr.v rtl/core/window_buf.v
FRONT_LIB   := rtl/core/cordic_share.v rtl/core/cordic_vec.v
FRONT_FPGA  := rtl/wrap/sram_2p.v rtl/wrap/clk_gate.v rtl/wrap/clk_div4.v
FRONT_ASIC  := sim/asic/sram_2p.v sim/asic/clk_gate.v sim/asic/clk_div4.v
FRONT_CASES := main early
FRONT_RUNS  := pytest $(foreach c,$(FRONT_CASES),fpga_$(c) asic_$(c))
FRONT_UNITS := sym_timing range_corr window_buf

.PHONY: lint-front test-front ooc-front

# LINT
lint-front:
	verilator --lint-only -Wall mk/front.vlt --top-module sym_timing rtl/core/sym_timing.v
	verilator --lint-only -Wall mk/front.vlt --top-module range_corr rtl/core/range_corr.v rtl/wrap/sram_2p.v rtl/wrap/clk_gate.v
	verilator --lint-only -Wall mk/front.vlt --top-module window_buf rtl/core/window_buf.v rtl/wrap/sram_2p.v

# TESTBENCH BUILDS
$(FRONT_OUT)/obj_fpga/Vtb_front: tb/front/tb_front.sv $(FRONT_RTL) $(FRONT_LIB) $(FRONT_FPGA) mk/front.vlt
	mkdir -p $(FRONT_OUT)
	verilator --binary --timing -j 2 --top-module tb_front -Mdir $(FRONT_OUT)/obj_fpga \
		mk/front.vlt tb/front/tb_front.sv $(FRONT_RTL) $(FRONT_LIB) $(FRONT_FPGA)

$(FRONT_OUT)/obj_asic/Vtb_front: tb/front/tb_front.sv $(FRONT_RTL) $(FRONT_LIB) $(FRONT_ASIC) mk/front.vlt
	mkdir -p $(FRONT_OUT)
	verilator --binary --timing -j 2 --top-module tb_front -Mdir $(FRONT_OUT)/obj_asic \
		mk/front.vlt tb/front/tb_front.sv $(FRONT_RTL) $(FRONT_LIB) $(FRONT_ASIC)

# TESTS
# Each run writes its own log, and the summary counts a missing or unfinished log as a failure.
# Old vectors are removed too, so a generator that fails leaves the testbench nothing to pass on.
test-front: $(FRONT_OUT)/obj_fpga/Vtb_front $(FRONT_OUT)/obj_asic/Vtb_front
	rm -f $(foreach r,$(FRONT_RUNS) $(addprefix vectors_,$(FRONT_CASES)),$(FRONT_OUT)/$(r).log)
	rm -rf $(addprefix $(FRONT_OUT)/,$(FRONT_CASES))
	-$(PYTHON) -m pytest -q -p no:cacheprovider tests/model/test_corr.py tests/model/test_window.py \
		> $(FRONT_OUT)/pytest.log 2>&1
	-for c in $(FRONT_CASES); do \
		$(PYTHON) -m tb.front.vectors --case $$c $(FRONT_OUT)/$$c > $(FRONT_OUT)/vectors_$$c.log 2>&1; \
		timeout 600 $(FRONT_OUT)/obj_fpga/Vtb_front +case=$(FRONT_OUT)/$$c > $(FRONT_OUT)/fpga_$$c.log 2>&1; \
		timeout 600 $(FRONT_OUT)/obj_asic/Vtb_front +case=$(FRONT_OUT)/$$c > $(FRONT_OUT)/asic_$$c.log 2>&1; \
	done
	$(PYTHON) tb/front/summary.py $(FRONT_OUT) $(FRONT_RUNS)

# OUT-OF-CONTEXT TIMING
ooc-front: $(foreach u,$(FRONT_UNITS),$(FRONT_OUT)/$(u).timing.json)

$(FRONT_OUT)/%.synth.json: $(FRONT_RTL) $(FRONT_LIB) $(FRONT_FPGA)
	mkdir -p $(FRONT_OUT)
	yosys -q -l $(FRONT_OUT)/$*.synth.log \
		-p "read_verilog $(FRONT_RTL) $(FRONT_LIB) $(FRONT_FPGA); synth_ecp5 -top $* -json $@"

$(FRONT_OUT)/%.timing.json: $(FRONT_OUT)/%.synth.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --out-of-context --freq 68 \
		--placer static --threads 1 --report $@ --log $(FRONT_OUT)/$*.pnr.log
