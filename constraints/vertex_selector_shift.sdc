source constraints/clocks_shift.sdc

# Scan shift holds the scan enable high for the whole mode.
set_case_analysis 1 [get_ports scan_en]

source constraints/boundary.sdc
source constraints/derates.sdc
source constraints/ports_shift.sdc
source constraints/crossings.sdc
