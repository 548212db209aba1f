source flow/settings_s8/place.tcl

# Setup repair at placement keeps release 1.2's settings. Giving the slack beyond 15 ps to area (layout
# L3) saved 6 um2 and left a BUFx2 driving 32 pins over the slew limit that sign-off sets.
