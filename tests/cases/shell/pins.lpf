LOCATE COMP "rx_clk_pad" SITE "H2";
LOCATE COMP "rx_data_pad[0]" SITE "C4";
LOCATE COMP "sa_dq[0]" SITE "E13";
