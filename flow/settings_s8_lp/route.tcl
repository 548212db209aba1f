source flow/settings_s8/route.tcl

# The margin of 8 ps stays. On release 1.2's routed layout, global-route wires read hold at FF up to
# 7.95 ps better than the extracted ones at 99% of the ends within 20 ps of failing, and up to 15.8 ps
# at the worst. Ends that meet it get no padding.
set route_hold_options {-hold_missed_only}

set route_recover_power 100
set route_recover_margin 12
