LVDS_BUILD := $(BUILD)/lvds
LVDS_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs

LVDS_RTL := rtl/shell/lvds_rx.v rtl/shell/lvds_align.v rtl/shell/lvds_clock_monitor.v
LVDS_MODELS := sim/models/ecp5/EHXPLLL.v sim/models/ecp5/ECLKSYNCB.v sim/models/ecp5/CLKDIVF.v \
               sim/models/ecp5/DELAYF.v sim/models/ecp5/IDDRX2F.v
LVDS_SHELL := rtl/shell/reset_sync.v rtl/shell/cdc_sync.v rtl/shell/cdc_handshake.v \
              rtl/shell/reg_cdc.v rtl/shell/reset_ctrl.v
LVDS_PNR := nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --threads 1

.PHONY: lint-lvds test-lvds ooc-lvds

# LINT
lint-lvds:
	verilator --lint-only -Wall --timescale 1ps/1fs mk/lvds.vlt --top-module lvds_rx \
		rtl/shell/lvds_rx.v rtl/shell/lvds_align.v rtl/shell/reset_sync.v $(LVDS_MODELS)
	verilator --lint-only -Wall mk/lvds.vlt --top-module lvds_clock_monitor \
		rtl/shell/lvds_clock_monitor.v rtl/shell/cdc_sync.v
	yosys -q -p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog rtl/shell/lvds_rx.v rtl/shell/lvds_align.v \
		rtl/shell/reset_sync.v; hierarchy -check -top lvds_rx"
	yosys -q -p "read_verilog rtl/shell/lvds_clock_monitor.v rtl/shell/cdc_sync.v; hierarchy -check -top lvds_clock_monitor"

# TESTBENCHES
$(LVDS_BUILD)/sim/tb_lvds: tb/lvds/tb_lvds.sv sim/models/lvds_source.sv $(LVDS_MODELS) $(LVDS_RTL) $(LVDS_SHELL)
	mkdir -p $(LVDS_BUILD)/sim
	$(LVDS_VERILATOR) --top-module tb_lvds -Mdir $(LVDS_BUILD)/sim -o tb_lvds $(filter %.v %.sv,$^)

$(LVDS_BUILD)/models/tb_ecp5_models: tb/lvds/tb_ecp5_models.sv $(LVDS_MODELS)
	mkdir -p $(LVDS_BUILD)/models
	$(LVDS_VERILATOR) --top-module tb_ecp5_models -Mdir $(LVDS_BUILD)/models -o tb_ecp5_models $^

test-lvds: $(LVDS_BUILD)/sim/tb_lvds $(LVDS_BUILD)/models/tb_ecp5_models
	$(PYTHON) tb/lvds/make_samples.py $(LVDS_BUILD)/samples --seed 1
	$(PYTHON) tb/lvds/run_tests.py --lvds $(LVDS_BUILD)/sim/tb_lvds \
		--models $(LVDS_BUILD)/models/tb_ecp5_models --samples $(LVDS_BUILD)/samples \
		--logs $(LVDS_BUILD)/logs $(if $(LVDS_ONLY),--only "$(LVDS_ONLY)")

# OUT-OF-CONTEXT TIMING
# lvds_align holds all of the word-domain logic except the alive counter. The
# primitives of lvds_rx need their I/O sites and are placed only in the full design.
$(LVDS_BUILD)/ooc/lvds_align.json: rtl/shell/lvds_align.v
	mkdir -p $(LVDS_BUILD)/ooc
	yosys -q -l $(LVDS_BUILD)/ooc/lvds_align_synth.log \
		-p "read_verilog $<; synth_ecp5 -top lvds_align -json $@"

$(LVDS_BUILD)/ooc/lvds_clock_monitor.json: rtl/shell/lvds_clock_monitor.v rtl/shell/cdc_sync.v
	mkdir -p $(LVDS_BUILD)/ooc
	yosys -q -l $(LVDS_BUILD)/ooc/lvds_clock_monitor_synth.log \
		-p "read_verilog $^; synth_ecp5 -top lvds_clock_monitor -json $@"

ooc-lvds: $(LVDS_BUILD)/ooc/lvds_align.json $(LVDS_BUILD)/ooc/lvds_clock_monitor.json
	$(LVDS_PNR) --json $(LVDS_BUILD)/ooc/lvds_align.json --freq 137 \
		--report $(LVDS_BUILD)/ooc/lvds_align_report.json --log $(LVDS_BUILD)/ooc/lvds_align_pnr.log
	$(LVDS_PNR) --json $(LVDS_BUILD)/ooc/lvds_clock_monitor.json --freq 68 \
		--report $(LVDS_BUILD)/ooc/lvds_clock_monitor_report.json --log $(LVDS_BUILD)/ooc/lvds_clock_monitor_pnr.log
	grep -h "Max frequency for clock" $(LVDS_BUILD)/ooc/lvds_align_pnr.log $(LVDS_BUILD)/ooc/lvds_clock_monitor_pnr.log | tail -2
