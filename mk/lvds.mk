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

# OUT-OF-CONTEXT TIMING, OUTSIDE CI
# The word domain and the crossing up to the capture writer, placed alone on
# three seeds side by side. The primitives of lvds_rx need their I/O sites
# and are timed only in the full design.
LVDS_OOC := $(LVDS_BUILD)/ooc
LVDS_OOC_SEEDS := 1 2 3
LVDS_OOC_RTL := rtl/shell/lvds_align.v rtl/shell/capture_link.v rtl/shell/cdc_async_fifo.v rtl/shell/reset_sync.v \
                tb/lvds/ooc_word_domain.v

$(LVDS_OOC)/word_domain.json: $(LVDS_OOC_RTL)
	mkdir -p $(LVDS_OOC)
	TMPDIR=/tmp yosys -q -l $(LVDS_OOC)/synth.log -p "read_verilog $^; synth_ecp5 -top ooc_word_domain -json $@; \
		tee -q -o $(LVDS_OOC)/stat.txt stat"

ooc-lvds: $(LVDS_OOC)/word_domain.json
	printf '%s\n' 'ctx.addClock("word_clk", 136)' 'ctx.addClock("sdram_clk", 171)' > $(LVDS_OOC)/clocks.py
	for s in $(LVDS_OOC_SEEDS); do \
		mkdir -p $(LVDS_OOC)/seed$$s; rm -f $(LVDS_OOC)/seed$$s/report.json; \
		$(LVDS_PNR) --router router2 --seed $$s --json $< --pre-pack $(LVDS_OOC)/clocks.py \
			--report $(LVDS_OOC)/seed$$s/report.json --log $(LVDS_OOC)/seed$$s/pnr.log > /dev/null 2>&1 & \
	done; wait
	$(PYTHON) tb/lvds/check_ooc.py $(addprefix $(LVDS_OOC)/seed,$(LVDS_OOC_SEEDS))
