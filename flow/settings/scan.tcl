set scan_enable scan_en
set scan_inputs scan_in
set scan_outputs scan_out
set tie_low_master TIELOx1_ASAP7_75t_R
set tie_low_pin L
set inverter_master INVx2_ASAP7_75t_R
set max_chain_length 1000

# plain flop pattern and the scan twin of the same drive and flavour
set plain_flops {^DFFHQNx(\d+)_ASAP7_75t_(R|L|SL)$}
set plain_q_flops {^DFFHQx(\d+)_ASAP7_75t_(R|L|SL)$}
set scan_flop_format SDFHx%s_ASAP7_75t_%s
set clock_gates {^ICGx\w+_ASAP7_75t_(R|L|SL)$}

set scan_flop_pattern {^SDFHx\d+_ASAP7_75t_(R|L|SL)$}

# A flop fed from these ports or from another clock group is a synchroniser's first stage.
set asynchronous_ports {rst_core_n rst_axi_n rst_seed_n}
set clock_groups {{clk_core clk_axi} {clk_seed}}
set first_stage_depth 3

# the first register of the synchroniser wrappers, by name
set first_stage_names {sync[^.]*\.stage\M}

# scan chains by clock domain
set scan_domains {clk_core clk_axi clk_seed}
set stitch_column_width 10.8
