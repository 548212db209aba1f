source flow/settings_s8_cg/place.tcl

# spare cells, about 0.5% of the placed cells (Floorplan, Release 1.5: spare cells)
set spare_pitch 27.0
set spare_row_pitch 10.8
