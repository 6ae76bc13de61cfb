ctx.addClock("usb_clk", 80)
ctx.addClock("core_clk", 68)
ctx.addClock("word_clk", 137)
ctx.addClock("sdram_clk", 171)
