source flow/settings/route.tcl

# Repaired on global-route wires only, hold lost up to 3 ps more to the detailed routes (R13).
set route_hold_margin 8
