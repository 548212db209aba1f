# tester clocks, one on each clock pin
set core_period 10000.0
set axi_period 10000.0
set seed_period 10000.0

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_axi -period $axi_period [get_ports clk_axi]
create_clock -name clk_seed -period $seed_period [get_ports clk_seed]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
