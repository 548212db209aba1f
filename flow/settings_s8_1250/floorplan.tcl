source flow/settings_s8_cg/floorplan.tcl
