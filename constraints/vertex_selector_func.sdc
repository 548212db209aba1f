source constraints/clocks_func.sdc

# Scan shift is off in functional mode.
set_case_analysis 0 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc
