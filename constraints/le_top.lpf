# banks
# nextpnr ignores BANK lines; flow/check_pins.py checks every I/O standard against them
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 3.3 V;
BANK 3 VCCIO 3.3 V;
BANK 4 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# reference clock and reset
LOCATE COMP "clk_25m" SITE "A2";
IOBUF PORT "clk_25m" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_25m" 25 MHZ;
LOCATE COMP "rst_n" SITE "AA22";
IOBUF PORT "rst_n" IO_TYPE=LVCMOS33 PULLMODE=UP;

# receive link
LOCATE COMP "rx_clk_pad" SITE "H2";
IOBUF PORT "rx_clk_pad" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "rx_clk_pad" 240 MHZ;
LOCATE COMP "rx_data_pad[0]" SITE "C4";
IOBUF PORT "rx_data_pad[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[1]" SITE "B1";
IOBUF PORT "rx_data_pad[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[2]" SITE "E3";
IOBUF PORT "rx_data_pad[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[3]" SITE "E4";
IOBUF PORT "rx_data_pad[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[4]" SITE "H5";
IOBUF PORT "rx_data_pad[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[5]" SITE "H4";
IOBUF PORT "rx_data_pad[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[6]" SITE "M6";
IOBUF PORT "rx_data_pad[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[7]" SITE "N6";
IOBUF PORT "rx_data_pad[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[8]" SITE "K3";
IOBUF PORT "rx_data_pad[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[9]" SITE "K1";
IOBUF PORT "rx_data_pad[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[10]" SITE "N3";
IOBUF PORT "rx_data_pad[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[11]" SITE "P6";
IOBUF PORT "rx_data_pad[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[12]" SITE "R6";
IOBUF PORT "rx_data_pad[12]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[13]" SITE "U6";
IOBUF PORT "rx_data_pad[13]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[14]" SITE "W5";
IOBUF PORT "rx_data_pad[14]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[15]" SITE "R3";
IOBUF PORT "rx_data_pad[15]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[16]" SITE "T2";
IOBUF PORT "rx_data_pad[16]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[17]" SITE "U1";
IOBUF PORT "rx_data_pad[17]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[18]" SITE "W2";
IOBUF PORT "rx_data_pad[18]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[19]" SITE "R4";
IOBUF PORT "rx_data_pad[19]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[20]" SITE "V4";
IOBUF PORT "rx_data_pad[20]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[21]" SITE "W4";
IOBUF PORT "rx_data_pad[21]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[22]" SITE "T3";
IOBUF PORT "rx_data_pad[22]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "rx_data_pad[23]" SITE "P2";
IOBUF PORT "rx_data_pad[23]" IO_TYPE=LVDS DIFFRESISTOR=100;

# transmit link
LOCATE COMP "tx_clk_pad" SITE "K5";
IOBUF PORT "tx_clk_pad" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[0]" SITE "C2";
IOBUF PORT "tx_data_pad[0]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[1]" SITE "D4";
IOBUF PORT "tx_data_pad[1]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[2]" SITE "D2";
IOBUF PORT "tx_data_pad[2]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[3]" SITE "F2";
IOBUF PORT "tx_data_pad[3]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[4]" SITE "F5";
IOBUF PORT "tx_data_pad[4]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[5]" SITE "J6";
IOBUF PORT "tx_data_pad[5]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[6]" SITE "K4";
IOBUF PORT "tx_data_pad[6]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[7]" SITE "H3";
IOBUF PORT "tx_data_pad[7]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[8]" SITE "K2";
IOBUF PORT "tx_data_pad[8]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[9]" SITE "L2";
IOBUF PORT "tx_data_pad[9]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[10]" SITE "N1";
IOBUF PORT "tx_data_pad[10]" IO_TYPE=LVDS;
LOCATE COMP "tx_data_pad[11]" SITE "P4";
IOBUF PORT "tx_data_pad[11]" IO_TYPE=LVDS;

# sram a
LOCATE COMP "sa_clk" SITE "E8";
IOBUF PORT "sa_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_ce_n" SITE "D8";
IOBUF PORT "sa_ce_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_we_n" SITE "D9";
IOBUF PORT "sa_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_adv_ld_n" SITE "C9";
IOBUF PORT "sa_adv_ld_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[0]" SITE "B4";
IOBUF PORT "sa_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[1]" SITE "A4";
IOBUF PORT "sa_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[2]" SITE "D5";
IOBUF PORT "sa_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[3]" SITE "C5";
IOBUF PORT "sa_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[4]" SITE "E6";
IOBUF PORT "sa_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[5]" SITE "D6";
IOBUF PORT "sa_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[6]" SITE "C6";
IOBUF PORT "sa_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[7]" SITE "B6";
IOBUF PORT "sa_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[8]" SITE "A5";
IOBUF PORT "sa_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[9]" SITE "A6";
IOBUF PORT "sa_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[10]" SITE "A8";
IOBUF PORT "sa_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[11]" SITE "A9";
IOBUF PORT "sa_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[12]" SITE "B8";
IOBUF PORT "sa_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[13]" SITE "C8";
IOBUF PORT "sa_addr[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[14]" SITE "E10";
IOBUF PORT "sa_addr[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[15]" SITE "D10";
IOBUF PORT "sa_addr[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[16]" SITE "C10";
IOBUF PORT "sa_addr[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_addr[17]" SITE "B10";
IOBUF PORT "sa_addr[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[0]" SITE "E13";
IOBUF PORT "sa_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[1]" SITE "E14";
IOBUF PORT "sa_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[2]" SITE "D13";
IOBUF PORT "sa_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[3]" SITE "D14";
IOBUF PORT "sa_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[4]" SITE "C13";
IOBUF PORT "sa_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[5]" SITE "C14";
IOBUF PORT "sa_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[6]" SITE "B13";
IOBUF PORT "sa_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[7]" SITE "B14";
IOBUF PORT "sa_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[8]" SITE "A14";
IOBUF PORT "sa_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[9]" SITE "A15";
IOBUF PORT "sa_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[10]" SITE "D16";
IOBUF PORT "sa_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[11]" SITE "E16";
IOBUF PORT "sa_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[12]" SITE "B16";
IOBUF PORT "sa_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[13]" SITE "C16";
IOBUF PORT "sa_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[14]" SITE "A16";
IOBUF PORT "sa_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[15]" SITE "A17";
IOBUF PORT "sa_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[16]" SITE "B17";
IOBUF PORT "sa_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[17]" SITE "C17";
IOBUF PORT "sa_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[18]" SITE "D17";
IOBUF PORT "sa_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[19]" SITE "E17";
IOBUF PORT "sa_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[20]" SITE "C18";
IOBUF PORT "sa_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[21]" SITE "D18";
IOBUF PORT "sa_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[22]" SITE "E19";
IOBUF PORT "sa_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[23]" SITE "D19";
IOBUF PORT "sa_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[24]" SITE "C19";
IOBUF PORT "sa_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[25]" SITE "B19";
IOBUF PORT "sa_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[26]" SITE "A18";
IOBUF PORT "sa_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[27]" SITE "A19";
IOBUF PORT "sa_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[28]" SITE "A21";
IOBUF PORT "sa_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[29]" SITE "A22";
IOBUF PORT "sa_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[30]" SITE "B21";
IOBUF PORT "sa_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[31]" SITE "C21";
IOBUF PORT "sa_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[32]" SITE "D21";
IOBUF PORT "sa_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[33]" SITE "E21";
IOBUF PORT "sa_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[34]" SITE "C22";
IOBUF PORT "sa_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sa_dq[35]" SITE "D22";
IOBUF PORT "sa_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# sram b
LOCATE COMP "sb_clk" SITE "F22";
IOBUF PORT "sb_clk" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_ce_n" SITE "F23";
IOBUF PORT "sb_ce_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_we_n" SITE "H22";
IOBUF PORT "sb_we_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_adv_ld_n" SITE "H21";
IOBUF PORT "sb_adv_ld_n" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[0]" SITE "C23";
IOBUF PORT "sb_addr[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[1]" SITE "C24";
IOBUF PORT "sb_addr[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[2]" SITE "D23";
IOBUF PORT "sb_addr[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[3]" SITE "D24";
IOBUF PORT "sb_addr[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[4]" SITE "B26";
IOBUF PORT "sb_addr[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[5]" SITE "B24";
IOBUF PORT "sb_addr[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[6]" SITE "D25";
IOBUF PORT "sb_addr[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[7]" SITE "E26";
IOBUF PORT "sb_addr[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[8]" SITE "E24";
IOBUF PORT "sb_addr[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[9]" SITE "D26";
IOBUF PORT "sb_addr[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[10]" SITE "F25";
IOBUF PORT "sb_addr[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[11]" SITE "F26";
IOBUF PORT "sb_addr[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[12]" SITE "E23";
IOBUF PORT "sb_addr[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[13]" SITE "F24";
IOBUF PORT "sb_addr[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[14]" SITE "J21";
IOBUF PORT "sb_addr[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[15]" SITE "K21";
IOBUF PORT "sb_addr[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[16]" SITE "H23";
IOBUF PORT "sb_addr[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_addr[17]" SITE "L22";
IOBUF PORT "sb_addr[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[0]" SITE "H24";
IOBUF PORT "sb_dq[0]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[1]" SITE "J24";
IOBUF PORT "sb_dq[1]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[2]" SITE "H25";
IOBUF PORT "sb_dq[2]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[3]" SITE "H26";
IOBUF PORT "sb_dq[3]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[4]" SITE "K25";
IOBUF PORT "sb_dq[4]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[5]" SITE "J26";
IOBUF PORT "sb_dq[5]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[6]" SITE "K24";
IOBUF PORT "sb_dq[6]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[7]" SITE "L24";
IOBUF PORT "sb_dq[7]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[8]" SITE "L25";
IOBUF PORT "sb_dq[8]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[9]" SITE "M26";
IOBUF PORT "sb_dq[9]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[10]" SITE "K26";
IOBUF PORT "sb_dq[10]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[11]" SITE "L26";
IOBUF PORT "sb_dq[11]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[12]" SITE "N26";
IOBUF PORT "sb_dq[12]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[13]" SITE "N25";
IOBUF PORT "sb_dq[13]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[14]" SITE "N24";
IOBUF PORT "sb_dq[14]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[15]" SITE "M24";
IOBUF PORT "sb_dq[15]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[16]" SITE "P23";
IOBUF PORT "sb_dq[16]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[17]" SITE "P22";
IOBUF PORT "sb_dq[17]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[18]" SITE "P21";
IOBUF PORT "sb_dq[18]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[19]" SITE "N23";
IOBUF PORT "sb_dq[19]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[20]" SITE "R23";
IOBUF PORT "sb_dq[20]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[21]" SITE "T22";
IOBUF PORT "sb_dq[21]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[22]" SITE "R21";
IOBUF PORT "sb_dq[22]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[23]" SITE "T23";
IOBUF PORT "sb_dq[23]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[24]" SITE "V23";
IOBUF PORT "sb_dq[24]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[25]" SITE "U22";
IOBUF PORT "sb_dq[25]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[26]" SITE "U21";
IOBUF PORT "sb_dq[26]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[27]" SITE "U23";
IOBUF PORT "sb_dq[27]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[28]" SITE "W23";
IOBUF PORT "sb_dq[28]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[29]" SITE "V21";
IOBUF PORT "sb_dq[29]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[30]" SITE "W22";
IOBUF PORT "sb_dq[30]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[31]" SITE "W21";
IOBUF PORT "sb_dq[31]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[32]" SITE "T24";
IOBUF PORT "sb_dq[32]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[33]" SITE "U24";
IOBUF PORT "sb_dq[33]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[34]" SITE "R24";
IOBUF PORT "sb_dq[34]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "sb_dq[35]" SITE "P24";
IOBUF PORT "sb_dq[35]" IO_TYPE=LVCMOS33 DRIVE=8 SLEWRATE=FAST;

# register port
LOCATE COMP "spi_sclk" SITE "K23";
IOBUF PORT "spi_sclk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "spi_sclk" 50 MHZ;
LOCATE COMP "spi_cs_n" SITE "L23";
IOBUF PORT "spi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "spi_mosi" SITE "N21";
IOBUF PORT "spi_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "spi_miso" SITE "N22";
IOBUF PORT "spi_miso" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "irq_n" SITE "M23";
IOBUF PORT "irq_n" IO_TYPE=LVCMOS33 DRIVE=8;

# status
LOCATE COMP "status[0]" SITE "AA23";
IOBUF PORT "status[0]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "status[1]" SITE "AB24";
IOBUF PORT "status[1]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "status[2]" SITE "AA24";
IOBUF PORT "status[2]" IO_TYPE=LVCMOS33 DRIVE=8;
LOCATE COMP "status[3]" SITE "AB25";
IOBUF PORT "status[3]" IO_TYPE=LVCMOS33 DRIVE=8;
