MAP_BUILD := $(BUILD)/map
MAP_UNITS := burst_map range_state rotator
MAP_RTL   := $(addprefix rtl/core/,$(addsuffix .v,$(MAP_UNITS)))
MAP_WRAP  := rtl/wrap/sram_2p.v rtl/wrap/rom_1p.v
MAP_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style

.PHONY: lint-map test-map ooc-map

# LINT
lint-map:
	for u in $(MAP_UNITS); do \
		verilator --lint-only -Wall --top-module $$u mk/map.vlt rtl/core/$$u.v $(MAP_WRAP) || exit 1; \
	done

# SELF-CHECKS
$(MAP_BUILD)/%/tb: tb/map/tb_%.sv $(MAP_RTL) $(MAP_WRAP)
	mkdir -p $(MAP_BUILD)/$*
	$(MAP_VERILATOR) --top-module tb_$* -Mdir $(MAP_BUILD)/$*/obj -o ../tb $< rtl/core/$*.v $(MAP_WRAP)

test-map: $(foreach u,$(MAP_UNITS),$(MAP_BUILD)/$(u)/tb)
	$(PYTHON) tb/map/run.py $(MAP_BUILD) $(MAP_UNITS)

# OUT-OF-CONTEXT TIMING
$(MAP_BUILD)/ooc/%.json: rtl/core/%.v $(MAP_WRAP)
	mkdir -p $(MAP_BUILD)/ooc
	yosys -q -l $(MAP_BUILD)/ooc/$*_synth.log -p "read_verilog $(MAP_WRAP) $<; synth_ecp5 -nowidelut -top $* -json $@"

$(MAP_BUILD)/ooc/%_report.json: $(MAP_BUILD)/ooc/%.json
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --out-of-context --freq 68 \
		--placer static --report $@ --log $(MAP_BUILD)/ooc/$*_pnr.log

ooc-map: $(foreach u,$(MAP_UNITS),$(MAP_BUILD)/ooc/$(u)_report.json)
	$(PYTHON) tb/map/ooc.py 68 $^
