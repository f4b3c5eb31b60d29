ctx.addClock("a_clk", 75)
ctx.addClock("b_clk", 100)
