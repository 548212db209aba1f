source flow/settings_s8_cg/route.tcl

# Layout H1 ended 0.68 ps short of hold at FF at sign-off on one end (a lane record into a track
# buffer SRAM), where the flow's final timing read +0.1 ps, and 7 ends lay within 3 ps.
set route_hold_mend 3
