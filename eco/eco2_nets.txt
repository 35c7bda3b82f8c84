# Nets that ECO 2 changes, one a line, written from build/eco2/metal/vix_unit/changed_nets.txt by make eco2-net-list
_03889_
_03893_
_03902_
_13188_
_13244_
_13329_
_15402_
eco2_control_word_n
eco2_flag_kept
eco2_flag_next_n
eco2_flag_set_n
eco2_flag_view_n
eco2_flag_view_n0
eco2_flag_view_n1
eco2_rdata3_next
eco2_rdata3_other_n
eco2_start_data_n
eco2_start_write
eco2_status_read_n
net15581
net40
net8
spare_c09_tie
spare_c11_flop_0_scan_q
spare_c11_tie
spare_c25_tie
spare_c40_tie
