# port of the veto logic, how it joins the release 1.0 netlist, and where:
#   tree   the net on the pin, or the nearest copy of it behind buffers and inverter pairs
#   net    the net now on the pin
#   drive  the pin is moved onto the port's net
#   clock  the clock pin of each new register joins its reference register's clock leaf
clk	clock	-	CLK
counter_clk	clock	-	CLK
core_in_reset	tree	u_core_reset.rst_n$_DFF_P_	QN
axi_in_reset	tree	u_axi_reset.rst_n$_DFF_P_	QN
busy_n	tree	u_table_loader.busy$_DFFE_PP_	QN
request_toggle_n	tree	u_axi_lite_slave.request_toggle$_DFFE_PP_	QN
response_toggle_n	tree	u_table_loader.response_toggle$_DFFE_PP_	QN
request_write_n	tree	u_axi_lite_slave.request_write$_DFFE_PP_	QN
write_address_n[*]	tree	u_axi_lite_slave.write_address[*]$_DFFE_PP_	QN
read_address_n[*]	tree	u_axi_lite_slave.read_address[*]$_DFFE_PP_	QN
write_data_n[*]	tree	u_axi_lite_slave.write_data[*]$_DFFE_PP_	QN
write_strobe_n	tree	u_axi_lite_slave.write_strobe[0]$_DFFE_PP_	QN
decide_n	tree	u_pair_selector.decide$_DFF_P_	QN
best_valid_n	tree	u_pair_selector.best_valid$_DFFE_PP_	QN
result_half_n	tree	u_pair_selector.result_half$_DFFE_PP_	QN
flags_low_n[0]	tree	u_cone_gather.g_half[0].track_overflow$_DFF_P_	QN
flags_low_n[1]	tree	u_cone_gather.g_half[0].seed_overflow$_DFF_P_	QN
flags_low_n[2]	tree	u_cone_gather.bundle_overflow[0]$_DFFE_PP_	QN
flags_low_n[3]	tree	u_cone_gather.g_half[0].track_format$_DFF_P_	QN
flags_low_n[4]	tree	u_cone_gather.g_half[0].reset_error$_DFF_P_	QN
flags_low_n[5]	tree	u_cone_gather.g_half[0].seed_lost$_DFF_P_	QN
flags_low_n[6]	tree	u_cone_gather.g_half[0].missing_seeds$_DFF_P_	QN
flags_high_n[0]	tree	u_cone_gather.g_half[1].track_overflow$_DFF_P_	QN
flags_high_n[1]	tree	u_cone_gather.g_half[1].seed_overflow$_DFF_P_	QN
flags_high_n[2]	tree	u_cone_gather.bundle_overflow[1]$_DFFE_PP_	QN
flags_high_n[3]	tree	u_cone_gather.g_half[1].track_format$_DFF_P_	QN
flags_high_n[4]	tree	u_cone_gather.g_half[1].reset_error$_DFF_P_	QN
flags_high_n[5]	tree	u_cone_gather.g_half[1].seed_lost$_DFF_P_	QN
flags_high_n[6]	tree	u_cone_gather.g_half[1].missing_seeds$_DFF_P_	QN
accept_old	net	u_pair_selector.dec_data[8]$_DFFE_PP_	D
accept_next	drive	u_pair_selector.dec_data[8]$_DFFE_PP_	D
response_error_old	net	u_table_loader.response_error$_DFFE_PP_	D
response_error_next	drive	u_table_loader.response_error$_DFFE_PP_	D
response_data_old[*]	net	u_table_loader.response_data[*]$_DFFE_PP_	D
response_data_next[*]	drive	u_table_loader.response_data[*]$_DFFE_PP_	D
test_enable	tree	u_register_file.latency_max[0]$_DFFE_PP_	SE
