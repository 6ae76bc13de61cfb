BUILD   ?= build
PYTHON  ?= python3
SEED    ?= 1
SEEDS   ?= 1 2 3 4
JOBS    ?= 8

UNITS := fft front map pilot model lvds sdram host coretb toptb utest

-include $(wildcard mk/*.mk)

.PHONY: test-flow unit-sizes bitstream release check-constraints all lint test test-python tables ci synth pack pnr pnr-seeds release model perf fulldepth mutate clean

all: test synth pack

# GENERATED TABLES
tables:
	$(PYTHON) model/gen_tables.py rtl/gen
	$(PYTHON) -m model.fft rtl/gen
	git diff --exit-code -- rtl/gen

# LINT AND TESTS
LINT_TARGETS := $(foreach u,$(UNITS),$(if $(wildcard mk/$(u).mk),lint-$(u)))
TEST_TARGETS := $(foreach u,$(UNITS),$(if $(wildcard mk/$(u).mk),test-$(u)))

lint: tables $(LINT_TARGETS)

test-python:
	$(PYTHON) -m pytest -q -m "not slow" tests/model tests/flow

test-flow:
	$(PYTHON) -m pytest -q tests/flow

test: lint test-python check-constraints $(TEST_TARGETS)

# IMPLEMENTATION
RTL_TOP_FILES := $(wildcard rtl/core/*.v rtl/wrap/*.v rtl/shell/*.v rtl/gen/*)

synth: $(BUILD)/impl/gowanda_top.json

# A later session can get build/ back with new file dates, so stages key on
# the content of their inputs rather than on timestamps.
$(BUILD)/impl/inputs.sha: FORCE
	mkdir -p $(BUILD)/impl
	cat $(RTL_TOP_FILES) flow/synth.ys | sha256sum > $@.new
	cmp -s $@.new $@ || mv $@.new $@

$(BUILD)/impl/gowanda_top.json: $(BUILD)/impl/inputs.sha
	yosys -q -l $(BUILD)/impl/synth.log -p "script flow/synth.ys; write_json $@"

FORCE:

pack: $(BUILD)/impl/gowanda_top.json constraints/gowanda.lpf
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $< --lpf constraints/gowanda.lpf \
		--pack-only --log $(BUILD)/impl/pack.log
	$(PYTHON) flow/check_pack.py $(BUILD)/impl/pack.log

# UNIT SIZES
# Lane units measured alone against their figures at the release before the
# drift change.
unit-sizes:
	$(PYTHON) flow/unit_sizes.py $(BUILD)/sizes --baseline runs/unit_sizes_a45fbd1.json

# Place-and-route inputs: the netlist's own inputs, the constraints and the
# flow files. A routed run keeps the key it was made from.
PNR_KEY = $$(cat $(BUILD)/impl/inputs.sha constraints/gowanda.lpf flow/floorplan.py flow/pnr.sh | sha256sum)

pnr: $(BUILD)/impl/gowanda_top.json constraints/gowanda.lpf
	flow/pnr.sh $(SEED)
	echo "$(PNR_KEY)" > $(BUILD)/pnr/seed$(SEED)/inputs.sha
	$(PYTHON) flow/check_timing.py $(BUILD)/pnr/seed$(SEED)
	$(PYTHON) flow/check_crossings.py $(BUILD)/pnr/seed$(SEED)/crossings.json
	$(PYTHON) flow/check_io_regs.py doc/io_timing.rst $(BUILD)/pnr/seed$(SEED)/routed.json
	$(PYTHON) flow/check_fall_transfer.py $(BUILD)/pnr/seed$(SEED)

# Registers that the I/O timing budgets need in the I/O cells
.PHONY: check-io
check-io:
	$(PYTHON) flow/check_io_regs.py doc/io_timing.rst $(BUILD)/pnr/seed$(SEED)/routed.json

# Seeds run side by side, one core each, and a seed whose router has not
# converged within PNR_LIMIT is stopped and counts as failed. The release
# needs the committed seed and at least one other to meet every clock with
# their crossings and I/O registers in bound.
PNR_LIMIT ?= 110m

pnr-seeds: $(BUILD)/impl/gowanda_top.json constraints/gowanda.lpf
	for s in $(SEEDS); do rm -rf $(BUILD)/pnr/seed$$s; done
	for s in $(SEEDS); do (timeout $(PNR_LIMIT) flow/pnr.sh $$s && \
		echo "$(PNR_KEY)" > $(BUILD)/pnr/seed$$s/inputs.sha) & done; wait
	$(MAKE) endpoints
	$(PYTHON) flow/check_seeds.py $(SEED) $(addprefix $(BUILD)/pnr/seed,$(SEEDS))

# Every endpoint of each routed seed, for the run records
.PHONY: endpoints
endpoints:
	for s in $(SEEDS); do \
		if [ ! -f $(BUILD)/pnr/seed$$s/report.json ]; then echo "seed $$s: no routed result"; continue; fi; \
		$(PYTHON) flow/endpoint_report.py $(BUILD)/pnr/seed$$s/routed.json $(BUILD)/pnr/seed$$s/report.json \
			--top 40 --json $(BUILD)/pnr/seed$$s/endpoints.json > $(BUILD)/pnr/seed$$s/endpoints.txt || exit 1; \
	done

# Packs the committed seed's routed result, which must come from the present
# netlist, constraints and flow. It never places and routes.
bitstream:
	test -f $(BUILD)/pnr/seed$(SEED)/gowanda_top.config
	test "$$(cat $(BUILD)/pnr/seed$(SEED)/inputs.sha)" = "$(PNR_KEY)"
	$(PYTHON) flow/check_timing.py $(BUILD)/pnr/seed$(SEED)
	ecppack --compress $(BUILD)/pnr/seed$(SEED)/gowanda_top.config $(BUILD)/pnr/seed$(SEED)/gowanda_top.bit
	ls -l $(BUILD)/pnr/seed$(SEED)/gowanda_top.bit

# RELEASE
# After CI, the full-size runs go side by side. The seeds take one core
# each and the netlist build eight, and the bitstream waits for the seeds.
# Every stage runs even when an earlier one fails, and the target fails if
# any did.
RELEASE_RUNS := unit-sizes pnr-seeds smoke-toptb xcheck-toptb fulldepth coverage rates-toptb r6-toptb rate-sdram

release:
	status=0; \
	$(MAKE) ci || status=1; \
	$(MAKE) -j 8 -k $(RELEASE_RUNS) || status=1; \
	$(MAKE) bitstream || status=1; \
	exit $$status

# CONTINUOUS INTEGRATION
# Synthesis is the longest step, so it takes the first job slot, and the
# planted faults run beside it, each in its own copy of the tree.
ci:
	$(MAKE) -j $(JOBS) -k synth mutate test
	$(MAKE) pack

clean:
	rm -rf $(BUILD)/*

# PIN AND CLOCK CONSTRAINTS
SHELL_RTL := $(filter-out rtl/shell/gowanda_top.v,$(wildcard rtl/shell/*.v))

check-constraints:
	mkdir -p $(BUILD)/pins
	yosys -q -p "read_verilog -lib +/ecp5/cells_bb.v; read_verilog -lib -I rtl/gen rtl/core/*.v rtl/wrap/*.v $(SHELL_RTL); read_verilog rtl/shell/gowanda_top.v; hierarchy -top gowanda_top; write_json $(BUILD)/pins/top.json"
	$(PYTHON) flow/check_constraints.py constraints/gowanda.lpf
	$(PYTHON) flow/check_pins.py constraints/gowanda.lpf $(BUILD)/pins/top.json gowanda_top

# PLANTED FAULTS
mutate:
	$(PYTHON) flow/mutate.py run --build $(BUILD) --jobs 4

# LINE COVERAGE, OUTSIDE CI
# The core testbench runs every case and the top-level testbench its main
# path, both built with line coverage, and the counts are merged.
COVERAGE := $(BUILD)/coverage
COVERAGE_VERILATOR := verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --coverage-line

coverage: cases-coretb
	mkdir -p $(COVERAGE)/core $(COVERAGE)/top
	$(COVERAGE_VERILATOR) --x-assign unique --x-initial unique --top-module tb_core -Mdir $(COVERAGE)/core \
		-o tb_core tb/core/tb_core.sv $(CORETB_FPGA) > $(COVERAGE)/core/build.log 2>&1
	for c in $(CORETB_CASES); do \
		$(COVERAGE)/core/tb_core +case=$(CORETB_BUILD)/cases/$$c +verilator+rand+reset+2 \
			+verilator+coverage+file+$(COVERAGE)/core_$$c.dat > $(COVERAGE)/core_$$c.log 2>&1; \
	done
	$(COVERAGE_VERILATOR) --timescale 1ps/1fs -Irtl/gen -Itb/top --top-module tb_top -Mdir $(COVERAGE)/top \
		-o tb_top tb/top/tb_top.sv $(TOPTB_MODELS) $(TOPTB_RTL) > $(COVERAGE)/top/build.log 2>&1
	for r in main r5; do \
		$(PYTHON) tb/top/run_top.py --binary $(COVERAGE)/top/tb_top --out $(COVERAGE)/top_$$r --runs $$r \
			--jobs 1 --timeout 3600 --plusarg verilator+coverage+file+$(abspath $(COVERAGE))/top_$$r.dat; \
	done
	verilator_coverage --write-info $(COVERAGE)/merged.info $(COVERAGE)/*.dat
	$(PYTHON) flow/coverage_report.py $(COVERAGE)/merged.info rtl/ 90
