# reference clock and reset
LOCATE COMP "clk_25m" SITE "A2";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_25m" 25 MHZ;
LOCATE COMP "rst_n" SITE "AA22";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# unrelated clock
LOCATE COMP "side_clk" SITE "K23";
IOBUF PORT "side_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "side_clk" 50 MHZ;

# i/o registers
LOCATE COMP "pin_out" SITE "B4";
IOBUF PORT "pin_out" IO_TYPE=LVCMOS33;
LOCATE COMP "pin_in" SITE "E13";
IOBUF PORT "pin_in" IO_TYPE=LVCMOS33;
