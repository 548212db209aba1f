source flow/settings_s8/place.tcl

set place_recover_power 100
set place_recover_margin 30
