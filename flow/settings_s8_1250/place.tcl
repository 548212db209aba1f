source flow/settings_s8_cg/place.tcl
