# every clock a third above its rate: the word clocks get 160 MHz from --freq
ctx.addClock("core_clk", 100)
ctx.addClock("mgmt_clk", 66.67)
