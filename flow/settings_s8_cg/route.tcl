source flow/settings_s8_lp/route.tcl

# The threshold swaps time on the router's own extraction. On release 1.3's layout L4 that read setup
# at SS better than sign-off's at only 3 of the 684 ends within 30 ps of failing there, but by 11.49 ps
# at sign-off's worst end, which a clock gate's branch launches (make s8-lp-setup-gap). The 99th
# percentile over those ends, -1.07 ps, would leave that end unguarded.
set route_recover_margin 12

# The final timing reads the wires as sign-off extracts them, and on L4 gave sign-off's worst setup
# at SS to 0.03 ps.
set final_signoff_extraction 1

# Layout C2 left one scan enable pin at 321.7 ps of slew at SS in sign-off, against the limit of 320,
# where repair on the global routes had seen it within the limit. Sign-off's extraction reads more
# wire capacitance than the router's estimates (34.4 against 30.4 fF at the trunk's first buffer of
# L4), so repair keeps 5% below the limits.
set route_repair_design_options {-slew_margin 5 -cap_margin 5}
