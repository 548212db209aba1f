source flow/settings_s8_lp/place.tcl
