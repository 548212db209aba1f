source flow/settings_s8_cg/floorplan.tcl

# the last region one site short of the core's east edge
set region_ends {seed_end 14.526 lanes_01 79.866 centre 325.134 lanes_23 390.528 axi_end 397.602}
