source flow/settings/cts.tcl

# The bundle memories of slots 0 and 1 and the track buffer's bank 0 hang on leaves deep in the third
# tap's tree, 37 ps after the clock's mean at SS.
set macro_gate_target clock

# With the inputs buffered at their pins (R15), some decision registers hung on a leaf 28 ps after the
# clock's mean at SS, where R12 kept every port register within 7.5 ps.
set port_leaf_limit 10

# Hold repaired on placement estimates left cells that the routed wires did not need (R19: 3,105 of
# 6,188 at endpoints that meet the margin without them); it runs on the global routes only.
set hold_repair_at_cts 0
