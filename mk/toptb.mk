TOPTB_BUILD := $(BUILD)/toptb
TOPTB_VERILATOR := verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs \
                   -Irtl/gen -Itb/top

TOPTB_RTL := $(wildcard rtl/wrap/*.v) $(wildcard rtl/core/*.v) $(wildcard rtl/shell/*.v)
TOPTB_MODELS := sim/models/lvds_source.sv sim/models/sdram_model.sv sim/models/usb_fifo_model.sv \
                $(wildcard sim/models/ecp5/*.v)
TOPTB_TB := tb/top/tb_top.sv tb/top/top_tests.svh tb/top/release_tests.svh tb/top/interface_tests.svh \
            tb/top/cdc_reset_check.sv

# Yosys's own cell library is read where Yosys installed it, never copied.
TOPTB_YOSYS_ECP5 = $(shell yosys-config --datdir)/ecp5
TOPTB_NET_PRIMITIVES := $(addprefix sim/models/ecp5/,EHXPLLL.v ECLKSYNCB.v CLKDIVF.v DELAYF.v IDDRX2F.v ODDRX1F.v DCCA.v)

.PHONY: lint-toptb test-toptb smoke-toptb xcheck-toptb rates-toptb r6-toptb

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
# design-review R1, the domain resets of R5 and the interface rules, two runs
# at a time.
test-toptb: $(TOPTB_BUILD)/rtl/tb_top
	$(PYTHON) tb/top/run_top.py --binary $< --out $(TOPTB_BUILD)/test \
		--runs main r1_0ppm r1_p100 r1_m100 r5 iface_capture iface_host --jobs 2 --timeout 900

# RELEASE RUNS, OUTSIDE CI
# The stated rates over a 2 ms capture, and the map queue overflow of
# design-review R6, each with 8 to 15 ms of replay.
rates-toptb: $(TOPTB_BUILD)/rtl/tb_top
	$(PYTHON) tb/top/run_top.py --binary $< --out $(TOPTB_BUILD)/release --runs rates --jobs 1 --timeout 3600

r6-toptb: $(TOPTB_BUILD)/rtl/tb_top
	$(PYTHON) tb/top/run_top.py --binary $< --out $(TOPTB_BUILD)/release --runs r6 --jobs 1 --timeout 3600

# NETLIST SMOKE TEST, OUTSIDE CI
# The smoke run simulates the netlist that goes to place and route, written
# back as Verilog without optimization. SMOKE_NETLIST can name a copy of it.
SMOKE_NETLIST ?= $(BUILD)/impl/gowanda_top.json
SMOKE_BUILD := $(TOPTB_BUILD)/net

$(SMOKE_BUILD)/gowanda_top_net.v: $(SMOKE_NETLIST)
	mkdir -p $(SMOKE_BUILD)
	yosys -q -p "read_json $<; write_verilog -noattr $@.part"
	mv $@.part $@

# Verilator makes about 200 MB of C++ from the netlist. Each file is compiled
# on its own, at -O1 and with eight jobs, because two grouped files at the
# default -Os did not compile in 40 minutes.
SMOKE_VERILATOR := verilator --binary --timing -j 8 --output-groups 0 --output-split 20000 \
                   --output-split-cfuncs 20000 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_SLOW=-O0 \
                   -MAKEFLAGS OPT_GLOBAL=-O1 -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1fs -Irtl/gen -Itb/top

# The project's cell models come ahead of Yosys's library, and Verilator keeps
# the first definition of a module, so TRELLIS_IO is the one in tb/top/cells.
# A build that fails or runs past two hours leaves no binary.
$(SMOKE_BUILD)/tb_top: $(SMOKE_BUILD)/gowanda_top_net.v $(TOPTB_TB) $(TOPTB_MODELS) tb/top/cells/*.v
	test -f $(TOPTB_YOSYS_ECP5)/cells_sim.v
	rm -f $@ $(SMOKE_BUILD)/obj/tb_top
	timeout 2h $(SMOKE_VERILATOR) -DNETLIST -I$(TOPTB_YOSYS_ECP5) --top-module tb_top -Mdir $(SMOKE_BUILD)/obj \
		-o tb_top tb/top/tb_top.sv sim/models/lvds_source.sv sim/models/sdram_model.sv sim/models/usb_fifo_model.sv \
		$(TOPTB_NET_PRIMITIVES) tb/top/cells/*.v $(TOPTB_YOSYS_ECP5)/cells_sim.v $< \
		> $(SMOKE_BUILD)/build.log 2>&1 || { tail -40 $(SMOKE_BUILD)/build.log; echo "netlist build failed"; exit 1; }
	mv $(SMOKE_BUILD)/obj/tb_top $@

smoke-toptb: $(SMOKE_BUILD)/tb_top
	$(PYTHON) tb/top/run_top.py --binary $< --out $(SMOKE_BUILD)/run --runs smoke --jobs 1 --timeout 3600

# FOUR-STATE RUN, OUTSIDE CI
xcheck-toptb:
	mkdir -p $(TOPTB_BUILD)/xcheck
	iverilog -g2012 -o $(TOPTB_BUILD)/xcheck/tb_xcheck -I rtl/gen -s tb_xcheck tb/top/tb_xcheck.v \
		$(TOPTB_RTL) $(TOPTB_NET_PRIMITIVES) $(addprefix sim/models/ecp5/,BB.v IFS1P3DX.v OFS1P3BX.v OFS1P3DX.v TRELLIS_FF.v)
	vvp -n $(TOPTB_BUILD)/xcheck/tb_xcheck > $(TOPTB_BUILD)/xcheck/run.log 2>&1; tail -25 $(TOPTB_BUILD)/xcheck/run.log
	grep -E '^[0-9]+ passed, [0-9]+ failed$$' $(TOPTB_BUILD)/xcheck/run.log | tail -1 | grep -q ', 0 failed$$'
