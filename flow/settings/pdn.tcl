set rail_width 0.018
set strap_width 1.6
set strap_pitch 5.4
set strap_offset 1.35

# M8 straps at half the pitch of M9, so that every macro, the small bundle memories too, is crossed
# by several straps of each net. Their width of 456 nm is an odd multiple of M5's 24 nm and below
# M5's largest width of 480 nm, so the full via arrays of a stack down to a macro's M4 pins leave
# legal pads on M5 to M7.
set m8_strap_width 0.456
set m8_strap_pitch 2.7
set m8_strap_offset 0.675
set macro_grid_halo 0.54

# Stacked V6 cuts at the default pitch break the deck's via spacing, and V8 arrays its wire rules.
set stack_cut_pitch 0.114

# Stacks from the straps keep their inner metal at minimum width, so that they block few signal tracks.
set stack_thin_layers {M3 M4 M5 M6 M7}
