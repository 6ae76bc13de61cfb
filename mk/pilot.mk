PILOT_BUILD := $(BUILD)/pilot
PILOT_SEED  ?= 1
PILOT_TIMEOUT := 600

PILOT_EST_RTL    := rtl/core/pilot_est.v rtl/wrap/sram_2p.v rtl/wrap/rom_1p.v
LOOP_UPDATE_RTL  := rtl/core/loop_update.v rtl/core/loop_norm.v
PILOT_TB_SOURCES := tb/pilot/tb_pilot.sv $(PILOT_EST_RTL) $(LOOP_UPDATE_RTL) \
	rtl/core/cordic_share.v rtl/core/cordic_vec.v

.PHONY: lint-pilot test-pilot ooc-pilot

# LINT
lint-pilot:
	verilator --lint-only -Wall mk/pilot.vlt --top-module pilot_est $(PILOT_EST_RTL)
	verilator --lint-only -Wall mk/pilot.vlt --top-module loop_update $(LOOP_UPDATE_RTL)

# SELF-CHECK
$(PILOT_BUILD)/obj/tb_pilot: $(PILOT_TB_SOURCES)
	mkdir -p $(PILOT_BUILD)/obj
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_pilot \
		-Mdir $(PILOT_BUILD)/obj -o tb_pilot $(PILOT_TB_SOURCES)

$(PILOT_BUILD)/tb_pilot.vvp: $(PILOT_TB_SOURCES)
	mkdir -p $(PILOT_BUILD)
	iverilog -g2012 -o $@ $(PILOT_TB_SOURCES)

test-pilot: $(PILOT_BUILD)/obj/tb_pilot $(PILOT_BUILD)/tb_pilot.vvp
	rm -f $(PILOT_BUILD)/chain_*.log $(PILOT_BUILD)/loop_*.log $(PILOT_BUILD)/pytest.log
	$(PYTHON) tb/pilot/vectors.py $(PILOT_BUILD) $(PILOT_SEED)
	-timeout $(PILOT_TIMEOUT) $< +dir=$(PILOT_BUILD)/chain +mode=chain +rd_delay=2 +wr_delay=2 > $(PILOT_BUILD)/chain_2.log
	-timeout $(PILOT_TIMEOUT) $< +dir=$(PILOT_BUILD)/chain +mode=chain +rd_delay=6 +wr_delay=6 > $(PILOT_BUILD)/chain_6.log
	-timeout $(PILOT_TIMEOUT) $< +dir=$(PILOT_BUILD)/loop +mode=loop +rd_delay=2 +wr_delay=2 > $(PILOT_BUILD)/loop_2.log
	-timeout $(PILOT_TIMEOUT) $< +dir=$(PILOT_BUILD)/loop +mode=loop +rd_delay=6 +wr_delay=6 > $(PILOT_BUILD)/loop_6.log
	-timeout $(PILOT_TIMEOUT) $< +dir=$(PILOT_BUILD)/chain +mode=chain +rd_delay=8 +wr_delay=8 +corr_load=1 > $(PILOT_BUILD)/chain_corr.log
	-timeout $(PILOT_TIMEOUT) $< +dir=$(PILOT_BUILD)/loop +mode=loop +rd_delay=8 +wr_delay=8 +corr_load=1 > $(PILOT_BUILD)/loop_corr.log
	-timeout $(PILOT_TIMEOUT) $< +dir=$(PILOT_BUILD)/loop_ff +mode=loop +gains=ff +rd_delay=2 +wr_delay=2 > $(PILOT_BUILD)/loop_ff.log
	-timeout $(PILOT_TIMEOUT) $< +dir=$(PILOT_BUILD)/loop_ff +mode=loop +gains=ff +rd_delay=8 +wr_delay=8 +corr_load=1 > $(PILOT_BUILD)/loop_ff_corr.log
	-timeout $(PILOT_TIMEOUT) $< +dir=$(PILOT_BUILD)/loop_70 +mode=loop +gains=70 +rd_delay=6 +wr_delay=6 > $(PILOT_BUILD)/loop_70.log
	-timeout $(PILOT_TIMEOUT) vvp -n $(PILOT_BUILD)/tb_pilot.vvp +dir=$(PILOT_BUILD)/loop +mode=loop > $(PILOT_BUILD)/loop_icarus.log
	-$(PYTHON) -m pytest -q tests/model/test_pilots.py tests/model/test_loop.py > $(PILOT_BUILD)/pytest.log 2>&1
	grep -h latency $(PILOT_BUILD)/chain_*.log || true
	$(PYTHON) tb/pilot/summary.py $(PILOT_BUILD)/chain_2.log $(PILOT_BUILD)/chain_6.log \
		$(PILOT_BUILD)/loop_2.log $(PILOT_BUILD)/loop_6.log $(PILOT_BUILD)/loop_icarus.log \
		$(PILOT_BUILD)/chain_corr.log $(PILOT_BUILD)/loop_corr.log \
		$(PILOT_BUILD)/loop_ff.log $(PILOT_BUILD)/loop_ff_corr.log $(PILOT_BUILD)/loop_70.log \
		$(PILOT_BUILD)/pytest.log

# OUT-OF-CONTEXT TIMING
$(PILOT_BUILD)/pilot_est.json: $(PILOT_EST_RTL)
	mkdir -p $(PILOT_BUILD)
	yosys -q -l $(PILOT_BUILD)/pilot_est_synth.log -p "read_verilog $^; synth_ecp5 -top pilot_est -json $@"

$(PILOT_BUILD)/loop_update.json: $(LOOP_UPDATE_RTL)
	mkdir -p $(PILOT_BUILD)
	yosys -q -l $(PILOT_BUILD)/loop_update_synth.log -p "read_verilog $^; synth_ecp5 -top loop_update -json $@"

$(PILOT_BUILD)/%_report.json: $(PILOT_BUILD)/%.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --out-of-context --freq 68 \
		--placer static --report $@ --log $(PILOT_BUILD)/$*_pnr.log

ooc-pilot: $(PILOT_BUILD)/pilot_est_report.json $(PILOT_BUILD)/loop_update_report.json
	$(PYTHON) tb/pilot/check_ooc.py 68 $^
