source flow/settings_s8/route.tcl

# The margin of 8 ps stays. On release 1.2's routed layout, global-route wires read hold at FF up to
# 7.95 ps better than the extracted ones at 99% of the ends within 20 ps of failing, and up to 15.8 ps
# at the worst. Ends that meet it get no padding.
set route_hold_options {-hold_missed_only}

# LVT cells with setup slack take their RVT twin after detailed routing, down to a worst slack of
# 12 ps in the flow's timing, which reads about 8 ps below sign-off's.
set route_recover_power 1
set route_recover_margin 12

# The hold-cell ECO stays off. In layout L3 it took out 711 cells, but the merged nets left 32 pins
# over the slew limit and 7 ends 1.4 ps short of hold at FF in sign-off.
set route_hold_eco 0
