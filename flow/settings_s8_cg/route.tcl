source flow/settings_s8_lp/route.tcl

# The threshold swaps time on the router's own extraction. On release 1.3's layout L4 that read setup
# at SS better than sign-off's at only 3 of the 684 ends within 30 ps of failing there, but by 11.49 ps
# at sign-off's worst end, which a clock gate's branch launches (make s8-lp-setup-gap). The 99th
# percentile over those ends, -1.07 ps, would leave that end unguarded.
set route_recover_margin 12

# The final timing reads the wires as sign-off extracts them, and on L4 gave sign-off's worst setup
# at SS to 0.03 ps.
set final_signoff_extraction 1

# Layout C2 left one scan enable pin at 321.7 ps of slew at SS in sign-off, against the limit of 320.
# Repair on the global routes runs under the functional constraints, whose case analysis holds the
# scan enable constant, so it never saw that net once placement had buffered it. A 5% margin on the
# slew (layout C3) left the pin at 326.3 ps. Repair now lifts the case analysis on the routes too.
set route_repair_scan_enable 1
