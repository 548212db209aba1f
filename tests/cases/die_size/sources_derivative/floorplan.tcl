# takes the derivative's outline from the settings it sources, as release 1.4's floorplan settings do
source flow/settings_s8/floorplan.tcl
