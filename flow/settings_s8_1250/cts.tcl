source flow/settings_s8_cg/cts.tcl
