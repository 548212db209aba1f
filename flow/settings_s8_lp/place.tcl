source flow/settings_s8/place.tcl

# Setup repair at placement gives slack beyond 15 ps to area and power. Release 1.2's placement met
# setup with 23.5 ps, and its routed layout with 11.9 ps in the flow's timing.
set place_spend_slack 1
set place_spend_margin 15
