SDRAM_BUILD := $(BUILD)/sdram
SDRAM_SEEDS ?= 1 2 3 4 5 6 7 8 9 10 11 12
SDRAM_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Irtl/shell -Isim/models -Isim/models/ecp5

CDC_RTL := rtl/shell/cdc_sync.v rtl/shell/reset_sync.v rtl/shell/reset_stage.v rtl/shell/cdc_async_fifo.v \
           rtl/shell/cdc_handshake.v rtl/shell/reg_cdc.v
CDC_TESTS := cdc_sync cdc_fifo cdc_handshake reg_cdc

SDRAM_RTL := rtl/shell/sdram_ctrl.v rtl/shell/capture_replay.v rtl/shell/capture_link.v rtl/shell/capture_writer.v \
             rtl/shell/replay_reader.v rtl/shell/replay_output.v
SDRAM_PRIMITIVES := $(addprefix sim/models/ecp5/,BB.v ODDRX1F.v OFS1P3DX.v OFS1P3BX.v IFS1P3DX.v)
SDRAM_SIM := sim/models/sdram_model.sv $(SDRAM_PRIMITIVES) $(CDC_RTL) $(SDRAM_RTL)
SDRAM_TESTS := sdram_ctrl capture_replay

.PHONY: lint-sdram test-sdram test-cdc test-capture fulldepth-sdram ooc-sdram rate-sdram

# LINT
lint-sdram:
	for f in $(CDC_RTL); do \
		verilator --lint-only -Wall -Irtl/shell mk/sdram.vlt $$f || exit 1; \
	done
	verilator --lint-only -Wall --top-module capture_replay mk/sdram.vlt $(CDC_RTL) $(SDRAM_RTL) $(SDRAM_PRIMITIVES)
	yosys -q -p "read_verilog -lib +/ecp5/cells_sim.v +/ecp5/cells_bb.v; read_verilog $(CDC_RTL) $(SDRAM_RTL); hierarchy -top capture_replay; proc; check -assert"

# CDC TESTBENCHES
# The reset pulse checker comes first, because the benches use its package.
$(SDRAM_BUILD)/cdc/%/tb: tb/cdc/tb_%.sv tb/top/cdc_reset_check.sv $(CDC_RTL)
	mkdir -p $(SDRAM_BUILD)/cdc
	$(SDRAM_VERILATOR) --top-module tb_$* -Mdir $(SDRAM_BUILD)/cdc/$* -o tb tb/top/cdc_reset_check.sv $< $(CDC_RTL)

test-cdc: $(foreach t,$(CDC_TESTS),$(SDRAM_BUILD)/cdc/$(t)/tb)
	$(PYTHON) tb/cdc/run_seeds.py $^ --seeds $(SDRAM_SEEDS)

# CAPTURE, REPLAY AND CONTROLLER TESTBENCHES
$(SDRAM_BUILD)/sim/%/tb: tb/sdram/tb_%.sv $(SDRAM_SIM)
	mkdir -p $(SDRAM_BUILD)/sim
	$(SDRAM_VERILATOR) --top-module tb_$* -Mdir $(SDRAM_BUILD)/sim/$* -o tb $< $(SDRAM_SIM)

test-capture: $(foreach t,$(SDRAM_TESTS),$(SDRAM_BUILD)/sim/$(t)/tb)
	$(PYTHON) tb/cdc/run_seeds.py $^ --seeds 1 2 3 --timeout 1200

test-sdram: test-cdc test-capture

# OUT-OF-CONTEXT TIMING
# Clocks a third above their use: sdram 171 MHz, word 137 MHz, core 68 MHz.
# The SDRAM pins keep their sites from the board constraints, so the I/O
# registers are packed as in the full design.
SDRAM_OOC_SEED ?= 1
SDRAM_OOC := $(SDRAM_BUILD)/ooc-seed$(SDRAM_OOC_SEED)

ooc-sdram:
	mkdir -p $(SDRAM_OOC)
	yosys -q -l $(SDRAM_OOC)/synth.log -p "read_verilog $(CDC_RTL) $(SDRAM_RTL) tb/sdram/ooc_capture_replay.v; \
		synth_ecp5 -top ooc_capture_replay -json $(SDRAM_OOC)/ooc.json; tee -o $(SDRAM_OOC)/stat.txt stat"
	grep '"sd[ab]_' constraints/gowanda.lpf | sed 's/"sda_/"sdram_a_/; s/"sdb_/"sdram_b_/' > $(SDRAM_OOC)/ooc.lpf
	printf '%s\n' 'FREQUENCY PORT "sdram_clk" 171 MHZ;' 'FREQUENCY PORT "sdram_pin_clk" 171 MHZ;' \
		'FREQUENCY PORT "word_clk" 137 MHZ;' 'FREQUENCY PORT "core_clk" 68 MHZ;' >> $(SDRAM_OOC)/ooc.lpf
	rm -f $(SDRAM_OOC)/report.json
	-nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(SDRAM_OOC)/ooc.json --lpf $(SDRAM_OOC)/ooc.lpf \
		--lpf-allow-unconstrained --router router2 --seed $(SDRAM_OOC_SEED) --threads 1 --report $(SDRAM_OOC)/report.json --log $(SDRAM_OOC)/pnr.log
	$(PYTHON) tb/sdram/check_ooc.py $(SDRAM_OOC)

# WRITE RATE OVER THE FULL DEPTH, OUTSIDE CI
# SDRAM_RATE_ARGS adds plusargs, for example rate_gap=900 for idle clocks
# between bursts.
SDRAM_RATE_ARGS ?=

rate-sdram: $(SDRAM_BUILD)/sim/sdram_ctrl/tb
	$(PYTHON) tb/cdc/run_seeds.py $< --seeds 1 --plusarg rate $(addprefix --plusarg ,$(SDRAM_RATE_ARGS)) \
		--timeout 1800 --show

# FULL-DEPTH CAPTURE AND REPLAY, OUTSIDE CI
fulldepth: fulldepth-sdram

fulldepth-sdram: $(SDRAM_BUILD)/sim/capture_replay/tb
	/usr/bin/time -f "run time %e s, %M kB" $(PYTHON) tb/cdc/run_seeds.py $< --seeds 1 \
		--plusarg fulldepth --timeout 10800 --show > $(SDRAM_BUILD)/fulldepth.log 2>&1; \
		status=$$?; cat $(SDRAM_BUILD)/fulldepth.log; exit $$status
