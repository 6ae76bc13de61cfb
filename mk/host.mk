HOST_BUILD := $(BUILD)/host
HOST_SEEDS ?= 1 2 3

HOST_RTL := rtl/shell/host_bridge.v rtl/shell/host_usb_io.v rtl/shell/host_cmd.v rtl/shell/host_tx.v \
            rtl/shell/host_crc.v rtl/shell/regbank.v rtl/shell/results_fifo.v rtl/shell/trace_buffer.v
HOST_CDC := rtl/shell/cdc_sync.v rtl/shell/reset_sync.v rtl/shell/cdc_async_fifo.v \
            rtl/shell/cdc_handshake.v rtl/shell/reg_cdc.v
HOST_PRIMITIVES := $(addprefix sim/models/ecp5/,TRELLIS_FF.v OFS1P3BX.v OFS1P3DX.v)
HOST_VLT := $(wildcard mk/sdram.vlt) mk/host.vlt
HOST_TB  := tb/host/tb_host.sv tb/host/tb_host_tests.svh sim/models/usb_fifo_model.sv

.PHONY: lint-host test-host ooc-host xcheck-host

# LINT
lint-host:
	for top in host_bridge regbank results_fifo trace_buffer; do \
		verilator --lint-only -Wall $(HOST_VLT) --top-module $$top $(HOST_RTL) $(HOST_CDC) $(HOST_PRIMITIVES) || exit 1; \
	done

# TESTBENCH
$(HOST_BUILD)/tb/tb_host: $(HOST_TB) $(HOST_RTL) $(HOST_CDC) $(HOST_PRIMITIVES)
	mkdir -p $(HOST_BUILD)/tb
	verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Itb/host \
		--top-module tb_host -Mdir $(HOST_BUILD)/tb -o tb_host \
		tb/host/tb_host.sv sim/models/usb_fifo_model.sv $(HOST_RTL) $(HOST_CDC) $(HOST_PRIMITIVES)

test-host: $(HOST_BUILD)/tb/tb_host
	$(PYTHON) tb/cdc/run_seeds.py $< --seeds $(HOST_SEEDS) --timeout 900

# OUT-OF-CONTEXT TIMING
# Clocks a third above their use. The USB pins keep their sites and I/O
# standards from the board constraints, so that the pin registers are packed
# into the I/O cells as in the full design. The wrapper's clock, reset and
# stand-in ports have no board pin and are left to the placer.
HOST_OOC := $(HOST_BUILD)/ooc
HOST_OOC_CLOCKS := usb_clk=80 core_clk=68 word_clk=137 sdram_clk=171

ooc-host:
	mkdir -p $(HOST_OOC)
	yosys -q -l $(HOST_OOC)/synth.log -p "read_verilog $(HOST_RTL) $(HOST_CDC) tb/host/host_ooc.v; \
		synth_ecp5 -top host_ooc -nowidelut -json $(HOST_OOC)/host_ooc.json"
	grep '"usb_' constraints/gowanda.lpf | grep -v '^FREQUENCY' > $(HOST_OOC)/ooc.lpf
	for clock in $(HOST_OOC_CLOCKS); do echo "FREQUENCY PORT \"$${clock%=*}\" $${clock#*=} MHZ;"; done >> $(HOST_OOC)/ooc.lpf
	rm -f $(HOST_OOC)/report.json $(HOST_OOC)/routed.json $(HOST_OOC)/pnr.status
	nextpnr-ecp5 --85k --package CABGA756 --speed 8 --json $(HOST_OOC)/host_ooc.json --lpf $(HOST_OOC)/ooc.lpf \
		--lpf-allow-unconstrained --router router2 --seed 1 --threads 1 --report $(HOST_OOC)/report.json \
		--write $(HOST_OOC)/routed.json --log $(HOST_OOC)/pnr.log > $(HOST_OOC)/pnr.out 2>&1; echo $$? > $(HOST_OOC)/pnr.status
	$(PYTHON) tb/host/check_ooc.py $(HOST_OOC) $(HOST_OOC_CLOCKS)

# FOUR-STATE RUN
$(HOST_BUILD)/xcheck/tb_host_xcheck: tb/host/tb_host_xcheck.v $(HOST_RTL) $(HOST_CDC) $(HOST_PRIMITIVES)
	mkdir -p $(HOST_BUILD)/xcheck
	iverilog -g2005 -s tb_host_xcheck -o $@ $^

xcheck-host: $(HOST_BUILD)/xcheck/tb_host_xcheck
	vvp -n $<
