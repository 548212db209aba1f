# register or clock gate of the veto logic, its name in the release 1.1 netlist, and the release 1.0
# register whose clock leaf, scan enable and chain place it takes
accept_veto[*]	u_register_file.accept_veto[*]	u_register_file.latency_max[*]$_DFFE_PP_
dec_vetoed	u_pair_selector.dec_vetoed	u_pair_selector.dec_data[8]$_DFFE_PP_
vetoes[*]	u_register_file.vetoes[*]	u_register_file.events[*]$_DFF_P_
u_accept_veto_gate	u_register_file.u_accept_veto_gate.u_cell	u_register_file.latency_max[0]$_DFFE_PP_
