# ECO 2's cells and nets on release 2.1's routed top, read by eco/eco2_change.tcl
# A net named eco2_* is new. Every other net is the base's own, found by
# eco/eco2_nets.py (make eco2-nets), and a row of a pin that stays on its
# cluster's tie is there only to show the whole cell. The flag's view runs
# 136 um along the block to c40, and two spare buffers keep its slew within
# the limit, which the NAND2 alone missed at 595 ps.
cell	pin	net	signal
spare_c11_nand2_0	A	_03889_	csr_addr[7:4] is 0
spare_c11_nand2_0	B	_03893_	csr_addr[3:2] is 0
spare_c11_nand2_0	Y	eco2_control_word_n	not the CTRL word
spare_c11_nand2_1	A	net40	csr_write
spare_c11_nand2_1	B	net8	csr_wdata[0]
spare_c11_nand2_1	Y	eco2_start_data_n	not a write of bit 0
spare_c11_nor2_0	A	eco2_control_word_n	not the CTRL word
spare_c11_nor2_0	B	eco2_start_data_n	not a write of bit 0
spare_c11_nor2_0	Y	eco2_start_write	start write
spare_c11_aoi22_0	A1	_03902_	acknowledge
spare_c11_aoi22_0	A2	eco2_start_write	start write
spare_c11_aoi22_0	B1	spare_c11_flop_0_scan_q	flag
spare_c11_aoi22_0	B2	spare_c11_flop_0_scan_q	flag
spare_c11_aoi22_0	Y	eco2_flag_set_n	neither the flag nor an acknowledged start write
spare_c11_nor2_1	A	net15581	start accept
spare_c11_nor2_1	B	eco2_flag_set_n	neither the flag nor an acknowledged start write
spare_c11_nor2_1	Y	eco2_flag_kept	flag or acknowledged start write, not accepted
spare_c11_oai22_0	A1	_15402_	register reset released and core alive
spare_c11_oai22_0	A2	spare_c11_tie	0
spare_c11_oai22_0	B1	eco2_flag_kept	flag or acknowledged start write, not accepted
spare_c11_oai22_0	B2	spare_c11_tie	0
spare_c11_oai22_0	Y	eco2_flag_next_n	flag's next state, inverted
spare_c11_flop_0	D	eco2_flag_next_n	flag's next state, inverted
spare_c11_flop_0	QN	spare_c11_flop_0_scan_q	flag, and the chain's next scan input
spare_c09_nand2_0	A	spare_c11_flop_0_scan_q	flag
spare_c09_nand2_0	B	_13188_	core alive
spare_c09_nand2_0	Y	eco2_flag_view_n0	not the flag as STATUS shows it
spare_c09_buf_0	A	eco2_flag_view_n0	not the flag as STATUS shows it
spare_c09_buf_0	Y	eco2_flag_view_n1	the same, driven along the block
spare_c25_buf_0	A	eco2_flag_view_n1	the same, driven along the block
spare_c25_buf_0	Y	eco2_flag_view_n	the same, at the read data register
spare_c40_inv_0	A	_13244_	STATUS read acknowledged
spare_c40_inv_0	Y	eco2_status_read_n	no STATUS read
spare_c40_inv_1	A	_13329_	read data bit 3 of the other words
spare_c40_inv_1	Y	eco2_rdata3_other_n	read data bit 3 of the other words, inverted
spare_c40_oai22_0	A1	eco2_status_read_n	no STATUS read
spare_c40_oai22_0	A2	eco2_flag_view_n	not the flag as STATUS shows it
spare_c40_oai22_0	B1	eco2_rdata3_other_n	read data bit 3 of the other words, inverted
spare_c40_oai22_0	B2	spare_c40_tie	0
spare_c40_oai22_0	Y	eco2_rdata3_next	read data bit 3
u_register_block.csr_rdata_q[3]$_SDFF_PP0_	D	eco2_rdata3_next	read data bit 3
