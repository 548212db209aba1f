source flow/settings_s8_lp/cts.tcl
