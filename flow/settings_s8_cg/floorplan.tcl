source flow/settings_s8/floorplan.tcl

# Release 1.4 keeps release 1.2's pins, so it keeps release 1.2's region boxes too: sized from its own
# units, the seed link's region would end 1.73 um further west, and the lanes' region would leave the
# track pins that release 1.2 placed at its west edge outside it (Floorplan, Release 1.4: clock gates).
# East edges of release 1.2's regions (layout R20's regions.tsv), in die coordinates.
set region_ends {seed_end 14.526 lanes_01 79.866 centre 325.134 lanes_23 390.528 axi_end 397.656}
