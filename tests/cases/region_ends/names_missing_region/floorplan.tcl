source flow/settings_s8_cg/floorplan.tcl

# lanes_23 left out
set region_ends {seed_end 14.526 lanes_01 79.866 centre 325.134 axi_end 397.656}
