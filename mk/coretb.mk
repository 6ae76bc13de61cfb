CORETB_BUILD   := $(BUILD)/coretb
CORETB_CASES   := $(sort $(basename $(notdir $(wildcard tests/cases/*.json))))
CORETB_RTL     := $(sort $(wildcard rtl/core/*.v))
CORETB_FPGA    := $(CORETB_RTL) rtl/wrap/sram_2p.v rtl/wrap/rom_1p.v rtl/wrap/clk_gate.v rtl/wrap/clk_div4.v
CORETB_ASIC    := $(CORETB_RTL) sim/asic/sram_2p.v sim/asic/rom_1p.v sim/asic/clk_gate.v rtl/wrap/clk_div4.v
CORETB_TIMEOUT := 600

# Both builds start from random register and memory contents, with different
# seeds, so an output that depends on an unreset value shows up as a digest
# difference. Verilator has no X of its own.
CORETB_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
	--x-assign unique --x-initial unique --top-module tb_core

.PHONY: lint-coretb test-coretb test-coretb-asic cases-coretb ooc-coretb coretb-force

# LINT
lint-coretb:
	verilator --lint-only -Wall --timing --top-module tb_core mk/coretb.vlt tb/core/tb_core.sv $(CORETB_FPGA)

# CASE FOLDERS
# A case the model refuses leaves no folder, and its run then fails on the missing files.
cases-coretb: $(CORETB_CASES:%=$(CORETB_BUILD)/cases/%/case.json)

$(CORETB_BUILD)/cases/%/case.json: tests/cases/%.json $(wildcard model/*.py)
	rm -rf $(dir $@)
	-$(PYTHON) -m model.cases $< $(dir $@)

# TESTBENCH BUILDS
$(CORETB_BUILD)/fpga/tb_core: tb/core/tb_core.sv $(CORETB_FPGA)
	mkdir -p $(CORETB_BUILD)/fpga
	$(CORETB_VERILATOR) -Mdir $(CORETB_BUILD)/fpga/obj -o ../tb_core tb/core/tb_core.sv $(CORETB_FPGA) \
		> $(CORETB_BUILD)/fpga/build.log 2>&1 || (tail -30 $(CORETB_BUILD)/fpga/build.log; exit 1)

$(CORETB_BUILD)/asic/tb_core: tb/core/tb_core.sv $(CORETB_ASIC)
	mkdir -p $(CORETB_BUILD)/asic
	$(CORETB_VERILATOR) -Mdir $(CORETB_BUILD)/asic/obj -o ../tb_core tb/core/tb_core.sv $(CORETB_ASIC) \
		> $(CORETB_BUILD)/asic/build.log 2>&1 || (tail -30 $(CORETB_BUILD)/asic/build.log; exit 1)

# RUNS
$(CORETB_BUILD)/fpga/%.log: $(CORETB_BUILD)/fpga/tb_core $(CORETB_BUILD)/cases/%/case.json coretb-force
	timeout $(CORETB_TIMEOUT) $< +case=$(CORETB_BUILD)/cases/$* +verilator+rand+reset+2 +verilator+seed+1 \
		> $@ 2>&1; echo "exit status $$?" >> $@

$(CORETB_BUILD)/asic/%.log: $(CORETB_BUILD)/asic/tb_core $(CORETB_BUILD)/cases/%/case.json coretb-force
	timeout $(CORETB_TIMEOUT) $< +case=$(CORETB_BUILD)/cases/$* +verilator+rand+reset+2 +verilator+seed+2 \
		> $@ 2>&1; echo "exit status $$?" >> $@

test-coretb: $(CORETB_CASES:%=$(CORETB_BUILD)/fpga/%.log) $(CORETB_CASES:%=$(CORETB_BUILD)/asic/%.log)
	$(PYTHON) tb/core/summary.py --asic $(CORETB_BUILD) $(CORETB_CASES)

test-coretb-asic: $(CORETB_CASES:%=$(CORETB_BUILD)/fpga/%.log) $(CORETB_CASES:%=$(CORETB_BUILD)/asic/%.log)
	$(PYTHON) tb/core/summary.py --asic $(CORETB_BUILD) $(CORETB_CASES)

# OUT-OF-CONTEXT LANE
# One sync_lane with the FPGA divider, placed and routed on its own. Run it
# with -j 2 or more to place the seeds side by side.
CORETB_OOC   := $(CORETB_BUILD)/ooc
CORETB_LANE  := $(filter-out rtl/core/ofdma_sync_core.v,$(CORETB_RTL)) \
	rtl/wrap/sram_2p.v rtl/wrap/rom_1p.v rtl/wrap/clk_gate.v rtl/wrap/clk_div4.v tb/core/lane_ooc.v
CORETB_SEEDS ?= 1 2 3

$(CORETB_OOC)/lane_ooc.json: $(CORETB_LANE)
	mkdir -p $(CORETB_OOC)
	yosys -q -l $(CORETB_OOC)/synth.log -p "read_verilog $(CORETB_LANE); synth_ecp5 -top lane_ooc -json $@"

$(CORETB_OOC)/hier_stat.txt: $(CORETB_LANE)
	mkdir -p $(CORETB_OOC)
	yosys -q -l $(CORETB_OOC)/synth_hier.log \
		-p "read_verilog $(CORETB_LANE); synth_ecp5 -noflatten -top lane_ooc; tee -q -o $@ stat"

# nextpnr stops with an error when the lane misses 68 MHz, after writing its report.
$(CORETB_OOC)/report_s%.json: $(CORETB_OOC)/lane_ooc.json
	rm -f $@
	-nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --out-of-context --freq 68 \
		--placer static --router router2 --threads 1 --seed $* --report $@ --log $(CORETB_OOC)/pnr_s$*.log > /dev/null 2>&1

ooc-coretb: $(CORETB_OOC)/hier_stat.txt $(CORETB_SEEDS:%=$(CORETB_OOC)/report_s%.json)
	$(PYTHON) tb/core/ooc_report.py --stat $< --netlist $(CORETB_OOC)/lane_ooc.json \
		$(CORETB_SEEDS:%=$(CORETB_OOC)/report_s%.json)
