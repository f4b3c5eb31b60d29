# link word clocks are held to 160 MHz by --freq; the core and management sides keep their own rates
ctx.addClock("core_clk", 75)
ctx.addClock("mgmt_clk", 50)
