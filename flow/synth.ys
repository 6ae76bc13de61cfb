read_verilog -I rtl/gen rtl/wrap/sram_2p.v rtl/wrap/rom_1p.v rtl/wrap/clk_gate.v rtl/wrap/clk_div4.v
read_verilog -I rtl/gen rtl/core/*.v
read_verilog -I rtl/gen rtl/shell/*.v
synth_ecp5 -top gowanda_top -nowidelut
stat -width
