# Functional mode of the 1.25 GHz speed grade (release 1.5): its own clock periods, and the port
# budgets, readies, seed FIFO and reset bounds of every release, derived again from those periods.
source constraints/s8_1250/clocks_func.sdc

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc
