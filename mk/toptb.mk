TOPTB_BUILD := $(BUILD)/toptb
TOPTB_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs \
                   -Irtl/gen -Itb/top

TOPTB_RTL := $(wildcard rtl/wrap/*.v) $(wildcard rtl/core/*.v) $(wildcard rtl/shell/*.v)
TOPTB_MODELS := sim/models/lvds_source.sv sim/models/sdram_model.sv sim/models/usb_fifo_model.sv \
                $(wildcard sim/models/ecp5/*.v)
TOPTB_TB := tb/top/tb_top.sv tb/top/top_tests.svh

# Yosys's own cell library is read where Yosys installed it, never copied.
TOPTB_YOSYS_ECP5 = $(shell yosys-config --datdir)/ecp5
TOPTB_NET_PRIMITIVES := $(addprefix sim/models/ecp5/,EHXPLLL.v ECLKSYNCB.v CLKDIVF.v DELAYF.v IDDRX2F.v ODDRX1F.v)

.PHONY: lint-toptb test-toptb smoke-toptb xcheck-toptb

# LINT
lint-toptb:
	verilator --lint-only -Wall --timing --timescale 1ps/1fs -Irtl/gen -Itb/top mk/toptb.vlt --top-module tb_top \
		tb/top/tb_top.sv $(TOPTB_MODELS) $(TOPTB_RTL)

# RTL TESTBENCH
$(TOPTB_BUILD)/rtl/tb_top: $(TOPTB_TB) $(TOPTB_MODELS) $(TOPTB_RTL)
	mkdir -p $(TOPTB_BUILD)/rtl
	$(TOPTB_VERILATOR) --top-module tb_top -Mdir $(TOPTB_BUILD)/rtl -o tb_top \
		tb/top/tb_top.sv $(TOPTB_MODELS) $(TOPTB_RTL) > $(TOPTB_BUILD)/rtl/build.log 2>&1 \
		|| { tail -40 $(TOPTB_BUILD)/rtl/build.log; exit 1; }

# The main path at L = 128 on all ports, the loss and offset cases of
# design-review R1 and the domain resets of R5, two runs at a time.
test-toptb: $(TOPTB_BUILD)/rtl/tb_top
	$(PYTHON) tb/top/run_top.py --binary $< --out $(TOPTB_BUILD)/test \
		--runs main r1_0ppm r1_p100 r1_m100 r5 --jobs 2 --timeout 900

# NETLIST SMOKE TEST, OUTSIDE CI
$(TOPTB_BUILD)/net/gowanda_top_net.v: $(TOPTB_RTL) tb/top/smoke_synth.ys
	mkdir -p $(TOPTB_BUILD)/net
	yosys -q -l $(TOPTB_BUILD)/net/synth.log -p "script tb/top/smoke_synth.ys; \
		write_verilog -noattr $@"

# The project's cell models come ahead of Yosys's library, and Verilator keeps
# the first definition of a module, so TRELLIS_IO is the one in tb/top/cells.
$(TOPTB_BUILD)/net/tb_top: $(TOPTB_BUILD)/net/gowanda_top_net.v $(TOPTB_TB) $(TOPTB_MODELS) tb/top/cells/*.v
	test -f $(TOPTB_YOSYS_ECP5)/cells_sim.v
	$(TOPTB_VERILATOR) -DNETLIST -I$(TOPTB_YOSYS_ECP5) --top-module tb_top -Mdir $(TOPTB_BUILD)/net/obj -o ../tb_top \
		tb/top/tb_top.sv sim/models/lvds_source.sv sim/models/sdram_model.sv sim/models/usb_fifo_model.sv \
		$(TOPTB_NET_PRIMITIVES) tb/top/cells/*.v $(TOPTB_YOSYS_ECP5)/cells_sim.v $< \
		> $(TOPTB_BUILD)/net/build.log 2>&1 || { tail -40 $(TOPTB_BUILD)/net/build.log; exit 1; }

smoke-toptb: $(TOPTB_BUILD)/net/tb_top
	$(PYTHON) tb/top/run_top.py --binary $< --out $(TOPTB_BUILD)/smoke --runs smoke --jobs 1 --timeout 14400

# FOUR-STATE RUN, OUTSIDE CI
xcheck-toptb:
	mkdir -p $(TOPTB_BUILD)/xcheck
	iverilog -g2012 -o $(TOPTB_BUILD)/xcheck/tb_xcheck -I rtl/gen -s tb_xcheck tb/top/tb_xcheck.v \
		$(TOPTB_RTL) $(TOPTB_NET_PRIMITIVES) $(addprefix sim/models/ecp5/,BB.v IFS1P3DX.v OFS1P3BX.v OFS1P3DX.v)
	vvp -n $(TOPTB_BUILD)/xcheck/tb_xcheck > $(TOPTB_BUILD)/xcheck/run.log 2>&1; tail -25 $(TOPTB_BUILD)/xcheck/run.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TOPTB_BUILD)/xcheck/run.log | tail -1 | grep -q ', 0 failed$$'
