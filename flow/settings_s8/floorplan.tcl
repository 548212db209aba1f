source flow/settings/floorplan.tcl

# the derivative's outline, derived from its own netlist at 63% (Floorplan, Eight-slot derivative)
set die_size {399.816 101.520}

set pin_order_file flow/settings_s8/pin_order.tsv
