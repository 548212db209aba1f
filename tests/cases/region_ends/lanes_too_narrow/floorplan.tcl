source flow/settings_s8_cg/floorplan.tcl

# lanes_01 27 um wide, narrower than its macro row
set region_ends {seed_end 14.526 lanes_01 41.526 centre 325.134 lanes_23 390.528 axi_end 397.656}
