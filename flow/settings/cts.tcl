# clock cells, LVT from the approved list
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_buffer BUFx16f_ASAP7_75t_L
set clock_gate ICGx4_ASAP7_75t_L

# cells of the trees behind register clock gates
set gated_tree_buffers $clock_buffers

# SRAM clock pins, each driven by a clock gate of its own
set sram_clock_pins {clk rclk wclk}

# Sizes tried for the clock gate of each SRAM, which takes the place of a leaf buffer. Below x4 the
# gate's slew into the 25 fF clock pin exceeds the 60 ps that the clock slew limit allows at TT.
set macro_gate_masters {ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4DC_ASAP7_75t_L ICGx5p33DC_ASAP7_75t_L
                        ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}

# Target of each SRAM clock gate: its leaf's registers, or at the end the mean of all the clock's
# registers. A gate still farther than macro_gate_close ps from it then tries the nearest nets of the
# tree, up to macro_gate_candidates within macro_gate_reach um of the SRAM's pin.
set macro_gate_target leaf
set macro_gate_close 8.0
set macro_gate_candidates 8
set macro_gate_reach 40

# Largest distance in ps of a group of port registers from the clock's mean before their clock cell moves
# (0: none move).
set port_leaf_limit 0

# Clock wires are estimated on M5, which the tree mostly uses, in place of the platform's mean of all layers.
set clock_wire_layer M5

# clk_core trunk along the strip: a binary split at mid-height, 2^levels taps. Its rule doubles the
# spacing only, because the router keeps no wider clock wire on these layers.
set trunk_clock clk_core
set trunk_levels 3
set trunk_rule clock_trunk
set trunk_spacing *2

# subtrees below the taps
set max_skew 30
set leaf_fanout 28
set leaf_diameter 30

# Pads bring the early taps to the latest, and clk_axi's registers to clk_core's mean arrival. A pad
# is worth about balance_step ps at SS, and the last cell before the registers is sized to trim.
set balanced_clock clk_axi
set balance_buffer BUFx4_ASAP7_75t_L
set balance_step 20
set balance_rounds 16

# inputs of a clock cell timed in full while balancing, the closest by their drivers' arrivals (0: all)
set balance_timed_inputs 0

# scan chains stitched again once the trees stand, by clock net
set scan_restitch 0

# repair after the tree; hold is repaired here, or only on the global routes of the next stage
set hold_margin 5
set hold_repair_at_cts 1
