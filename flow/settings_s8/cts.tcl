source flow/settings/cts.tcl

# The bundle memories of slots 0 and 1 and the track buffer's bank 0 hang on leaves deep in the third
# tap's tree, 37 ps after the clock's mean at SS.
set macro_gate_target clock
