# seed fifo
set link_bound [expr {min($core_period, $seed_period)}]

# The separator is left open because hierarchical views name these registers u_seed_link/wr_gray and
# the flat netlist u_seed_link.wr_gray.
set write_pointer [get_cells -hierarchical -filter "full_name =~ u_seed_link?wr_gray*"]
set read_pointer [get_cells -hierarchical -filter "full_name =~ u_seed_link?rd_gray*"]
set fifo_words [get_cells -hierarchical -filter "full_name =~ u_seed_link?memory*"]

# The Gray pointers cross between clk_seed and clk_core through two-flop synchronisers. Their bits must
# arrive within the shorter period, so that no synchroniser sees two changes of a pointer at once, and
# hold between the unrelated clocks means nothing.
set_max_delay -ignore_clock_latency $link_bound -from $write_pointer -to [get_clocks clk_core]
set_false_path -hold -from $write_pointer -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $link_bound -from $read_pointer -to [get_clocks clk_seed]
set_false_path -hold -from $read_pointer -to [get_clocks clk_seed]

# FIFO words are read in clk_core only after the write pointer that covers them has passed its
# synchroniser, so they need the same bound and no hold check.
set_max_delay -ignore_clock_latency $link_bound -from $fifo_words -to [get_clocks clk_core]
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]

# resets
# The reset pins are asynchronous and reach only the reset synchronisers of each domain. They are
# bounded by the period of the domain they enter, and have no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports {rst_core_n rst_seed_n}] -to [get_clocks clk_core]
set_max_delay -ignore_clock_latency $seed_period -from [get_ports {rst_core_n rst_seed_n}] -to [get_clocks clk_seed]
set_max_delay -ignore_clock_latency $axi_period -from [get_ports rst_axi_n] -to [get_clocks clk_axi]
set_false_path -hold -from [get_ports {rst_core_n rst_seed_n rst_axi_n}]
