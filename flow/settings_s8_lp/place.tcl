source flow/settings_s8/place.tcl

# Setup slack beyond 15 ps at placement goes to smaller and slower cells. Release 1.2's placement met
# setup with 23.5 ps, and its routed layout with 11.9 ps in the flow's timing.
set place_recover_power 100
set place_recover_margin 15
