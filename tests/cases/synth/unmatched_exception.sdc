# deliberate fault: this exception names a register that the design lacks
set_false_path -hold -from [get_cells -hierarchical -filter "full_name =~ u_seed_link?no_such_pointer*"] -to [get_clocks clk_core]
