source flow/settings_s8_cg/route.tcl
