source flow/settings_s8_cg/floorplan.tcl

# seed_end's edge 4 nm off the site grid
set region_ends {seed_end 14.530 lanes_01 79.866 centre 325.134 lanes_23 390.528 axi_end 397.656}
