# sources settings that set no die size, and sets none itself
source flow/settings/scan.tcl
