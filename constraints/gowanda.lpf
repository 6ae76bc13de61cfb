# BANK VOLTAGES
BANK 0 VCCIO 3.3 V;
BANK 1 VCCIO 3.3 V;
BANK 2 VCCIO 3.3 V;
BANK 3 VCCIO 3.3 V;
BANK 6 VCCIO 2.5 V;
BANK 7 VCCIO 2.5 V;

# REFERENCE CLOCK AND PLL OUTPUTS
LOCATE COMP "clk_ref" SITE "B29";
IOBUF PORT "clk_ref" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_ref" 25.6 MHZ;
FREQUENCY NET "sdram_clk" 128 MHZ;
FREQUENCY NET "sdram_pin_clk" 128 MHZ;
FREQUENCY NET "core_clk" 51.2 MHZ;

# LVDS FRONT END, BANK 6
LOCATE COMP "lvds_clk_p" SITE "R7";
IOBUF PORT "lvds_clk_p" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "lvds_clk_p" 204.8 MHZ;
FREQUENCY NET "word_clk" 102.4 MHZ;
LOCATE COMP "lvds_frame_p" SITE "R6";
IOBUF PORT "lvds_frame_p" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds_data_p[0]" SITE "U6";
LOCATE COMP "lvds_data_p[1]" SITE "R4";
LOCATE COMP "lvds_data_p[2]" SITE "T4";
LOCATE COMP "lvds_data_p[3]" SITE "U4";
LOCATE COMP "lvds_data_p[4]" SITE "V6";
LOCATE COMP "lvds_data_p[5]" SITE "P2";
LOCATE COMP "lvds_data_p[6]" SITE "R3";
LOCATE COMP "lvds_data_p[7]" SITE "N1";
LOCATE COMP "lvds_data_p[8]" SITE "U2";
LOCATE COMP "lvds_data_p[9]" SITE "R1";
LOCATE COMP "lvds_data_p[10]" SITE "W3";
LOCATE COMP "lvds_data_p[11]" SITE "T1";
IOBUF PORT "lvds_data_p[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_data_p[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_data_p[2]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_data_p[3]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_data_p[4]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_data_p[5]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_data_p[6]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_data_p[7]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_data_p[8]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_data_p[9]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_data_p[10]" IO_TYPE=LVDS DIFFRESISTOR=100;
IOBUF PORT "lvds_data_p[11]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lvds_train_req" SITE "V1";
IOBUF PORT "lvds_train_req" IO_TYPE=LVCMOS25;

# USB FIFO BRIDGE, BANK 1
LOCATE COMP "usb_clk" SITE "A18";
IOBUF PORT "usb_clk" IO_TYPE=LVCMOS33;
FREQUENCY PORT "usb_clk" 60 MHZ;
LOCATE COMP "usb_d[0]" SITE "A19";
LOCATE COMP "usb_d[1]" SITE "B19";
LOCATE COMP "usb_d[2]" SITE "C19";
LOCATE COMP "usb_d[3]" SITE "D19";
LOCATE COMP "usb_d[4]" SITE "E19";
LOCATE COMP "usb_d[5]" SITE "F19";
LOCATE COMP "usb_d[6]" SITE "A20";
LOCATE COMP "usb_d[7]" SITE "C20";
LOCATE COMP "usb_rxf_n" SITE "D20";
LOCATE COMP "usb_txe_n" SITE "F20";
LOCATE COMP "usb_rd_n" SITE "A22";
LOCATE COMP "usb_wr_n" SITE "B22";
LOCATE COMP "usb_oe_n" SITE "C22";
LOCATE COMP "usb_siwu_n" SITE "D22";
IOBUF PORT "usb_d[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_d[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_d[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_d[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_d[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_d[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_d[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_d[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_rxf_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_txe_n" IO_TYPE=LVCMOS33;
IOBUF PORT "usb_rd_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_wr_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_oe_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
IOBUF PORT "usb_siwu_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# BOARD CONTROL, BANK 0
LOCATE COMP "rst_btn_n" SITE "A2";
IOBUF PORT "rst_btn_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
LOCATE COMP "led[0]" SITE "A3";
LOCATE COMP "led[1]" SITE "A4";
LOCATE COMP "led[2]" SITE "A5";
LOCATE COMP "led[3]" SITE "D7";
LOCATE COMP "lvds_lost_flag" SITE "C7";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "led[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "lvds_lost_flag" IO_TYPE=LVCMOS33;

# SDRAM A, BANK 2 AND THE TOP OF BANK 3
LOCATE COMP "sda_dq[0]" SITE "C28";
IOBUF PORT "sda_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[1]" SITE "D28";
IOBUF PORT "sda_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[2]" SITE "C29";
IOBUF PORT "sda_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[3]" SITE "C30";
IOBUF PORT "sda_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[4]" SITE "D29";
IOBUF PORT "sda_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[5]" SITE "E29";
IOBUF PORT "sda_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[6]" SITE "F29";
IOBUF PORT "sda_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[7]" SITE "F28";
IOBUF PORT "sda_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[8]" SITE "B32";
IOBUF PORT "sda_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[9]" SITE "C31";
IOBUF PORT "sda_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[10]" SITE "D30";
IOBUF PORT "sda_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[11]" SITE "D31";
IOBUF PORT "sda_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[12]" SITE "F30";
IOBUF PORT "sda_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[13]" SITE "E30";
IOBUF PORT "sda_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[14]" SITE "C32";
IOBUF PORT "sda_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[15]" SITE "D32";
IOBUF PORT "sda_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[16]" SITE "F31";
IOBUF PORT "sda_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[17]" SITE "E32";
IOBUF PORT "sda_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[18]" SITE "F32";
IOBUF PORT "sda_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[19]" SITE "H32";
IOBUF PORT "sda_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[20]" SITE "H31";
IOBUF PORT "sda_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[21]" SITE "H30";
IOBUF PORT "sda_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[22]" SITE "J30";
IOBUF PORT "sda_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[23]" SITE "K30";
IOBUF PORT "sda_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[24]" SITE "K31";
IOBUF PORT "sda_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[25]" SITE "J32";
IOBUF PORT "sda_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[26]" SITE "K32";
IOBUF PORT "sda_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[27]" SITE "L32";
IOBUF PORT "sda_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[28]" SITE "L31";
IOBUF PORT "sda_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[29]" SITE "L30";
IOBUF PORT "sda_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[30]" SITE "J29";
IOBUF PORT "sda_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dq[31]" SITE "K29";
IOBUF PORT "sda_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[0]" SITE "H27";
IOBUF PORT "sda_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[1]" SITE "H28";
IOBUF PORT "sda_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[2]" SITE "J26";
IOBUF PORT "sda_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_dqm[3]" SITE "J27";
IOBUF PORT "sda_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[0]" SITE "K27";
IOBUF PORT "sda_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[1]" SITE "K26";
IOBUF PORT "sda_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[2]" SITE "K28";
IOBUF PORT "sda_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[3]" SITE "L29";
IOBUF PORT "sda_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[4]" SITE "N30";
IOBUF PORT "sda_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[5]" SITE "N29";
IOBUF PORT "sda_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[6]" SITE "L26";
IOBUF PORT "sda_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[7]" SITE "L27";
IOBUF PORT "sda_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[8]" SITE "N27";
IOBUF PORT "sda_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[9]" SITE "N26";
IOBUF PORT "sda_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[10]" SITE "P27";
IOBUF PORT "sda_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_a[11]" SITE "P26";
IOBUF PORT "sda_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_clk" SITE "P28";
IOBUF PORT "sda_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_cke" SITE "P29";
IOBUF PORT "sda_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_cs_n" SITE "R26";
IOBUF PORT "sda_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_ras_n" SITE "T26";
IOBUF PORT "sda_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_cas_n" SITE "R27";
IOBUF PORT "sda_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_we_n" SITE "T27";
IOBUF PORT "sda_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_ba[0]" SITE "U27";
IOBUF PORT "sda_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sda_ba[1]" SITE "U26";
IOBUF PORT "sda_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;

# SDRAM B, BANK 3
LOCATE COMP "sdb_clk" SITE "R29";
IOBUF PORT "sdb_clk" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_cke" SITE "T28";
IOBUF PORT "sdb_cke" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_cs_n" SITE "T29";
IOBUF PORT "sdb_cs_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_ras_n" SITE "U28";
IOBUF PORT "sdb_ras_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_cas_n" SITE "U29";
IOBUF PORT "sdb_cas_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_we_n" SITE "V29";
IOBUF PORT "sdb_we_n" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_ba[0]" SITE "V27";
IOBUF PORT "sdb_ba[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_ba[1]" SITE "V26";
IOBUF PORT "sdb_ba[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[0]" SITE "P31";
IOBUF PORT "sdb_a[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[1]" SITE "P30";
IOBUF PORT "sdb_a[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[2]" SITE "R30";
IOBUF PORT "sdb_a[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[3]" SITE "T30";
IOBUF PORT "sdb_a[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[4]" SITE "N32";
IOBUF PORT "sdb_a[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[5]" SITE "P32";
IOBUF PORT "sdb_a[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[6]" SITE "U31";
IOBUF PORT "sdb_a[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[7]" SITE "U30";
IOBUF PORT "sdb_a[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[8]" SITE "R32";
IOBUF PORT "sdb_a[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[9]" SITE "T31";
IOBUF PORT "sdb_a[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[10]" SITE "W30";
IOBUF PORT "sdb_a[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_a[11]" SITE "Y30";
IOBUF PORT "sdb_a[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[0]" SITE "T32";
IOBUF PORT "sdb_dqm[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[1]" SITE "U32";
IOBUF PORT "sdb_dqm[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[2]" SITE "V32";
IOBUF PORT "sdb_dqm[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dqm[3]" SITE "W32";
IOBUF PORT "sdb_dqm[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[0]" SITE "Y26";
IOBUF PORT "sdb_dq[0]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[1]" SITE "Y27";
IOBUF PORT "sdb_dq[1]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[2]" SITE "Y28";
IOBUF PORT "sdb_dq[2]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[3]" SITE "W28";
IOBUF PORT "sdb_dq[3]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[4]" SITE "Y29";
IOBUF PORT "sdb_dq[4]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[5]" SITE "W29";
IOBUF PORT "sdb_dq[5]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[6]" SITE "AB26";
IOBUF PORT "sdb_dq[6]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[7]" SITE "AC27";
IOBUF PORT "sdb_dq[7]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[8]" SITE "AB28";
IOBUF PORT "sdb_dq[8]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[9]" SITE "AB27";
IOBUF PORT "sdb_dq[9]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[10]" SITE "AC26";
IOBUF PORT "sdb_dq[10]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[11]" SITE "AD26";
IOBUF PORT "sdb_dq[11]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[12]" SITE "AD27";
IOBUF PORT "sdb_dq[12]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[13]" SITE "AE27";
IOBUF PORT "sdb_dq[13]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[14]" SITE "AE28";
IOBUF PORT "sdb_dq[14]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[15]" SITE "AE29";
IOBUF PORT "sdb_dq[15]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[16]" SITE "AB30";
IOBUF PORT "sdb_dq[16]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[17]" SITE "AB29";
IOBUF PORT "sdb_dq[17]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[18]" SITE "AC28";
IOBUF PORT "sdb_dq[18]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[19]" SITE "AD29";
IOBUF PORT "sdb_dq[19]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[20]" SITE "W31";
IOBUF PORT "sdb_dq[20]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[21]" SITE "Y32";
IOBUF PORT "sdb_dq[21]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[22]" SITE "AD30";
IOBUF PORT "sdb_dq[22]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[23]" SITE "AE30";
IOBUF PORT "sdb_dq[23]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[24]" SITE "AC30";
IOBUF PORT "sdb_dq[24]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[25]" SITE "AB31";
IOBUF PORT "sdb_dq[25]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[26]" SITE "AC31";
IOBUF PORT "sdb_dq[26]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[27]" SITE "AE31";
IOBUF PORT "sdb_dq[27]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[28]" SITE "AB32";
IOBUF PORT "sdb_dq[28]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[29]" SITE "AC32";
IOBUF PORT "sdb_dq[29]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[30]" SITE "AD32";
IOBUF PORT "sdb_dq[30]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
LOCATE COMP "sdb_dq[31]" SITE "AE32";
IOBUF PORT "sdb_dq[31]" IO_TYPE=LVCMOS33 SLEWRATE=FAST;
