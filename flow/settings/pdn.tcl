set rail_width 0.018
set strap_width 0.8
set strap_pitch 5.4
set strap_offset 1.35
set macro_grid_halo 0.54

# Stacked V6 cuts at the default pitch break the deck's via spacing, and V8 arrays its wire rules.
set stack_cut_pitch 0.114

# Stacks from the straps keep their inner metal at minimum width, so that they block few signal tracks.
set stack_thin_layers {M3 M4 M5 M6 M7}
