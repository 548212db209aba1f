source flow/settings_s8_lp/cts.tcl

# On layout C5 each of the 324 track inputs needed hold cells at FF, a median 24.8 ps: the lanes'
# port registers are clocked a median 33.4 ps after the inputs' reference, the register nearest the
# clock's mean, taken early against their late arrival. Their input paths keep over 220 ps of setup
# slack at SS. Clocked 15 ps before the mean at SS they stay within the 30 ps that the port budgets
# allow; the registers of the track buffer that trk_ready and its fill state need (setup slack under
# 150 ps) stay where they are.
set port_input_advance 15
set port_advance_ports {trk_valid trk_last trk_keep* trk_event* trk_data*}
