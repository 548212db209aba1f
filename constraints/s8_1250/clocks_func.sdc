# core, axi and seed link clocks of the 1.25 GHz speed grade (release 1.5); every other figure of the
# functional constraints derives from these periods
set core_period 800.0
set axi_period [expr {2 * $core_period}]
set seed_period 1280.0

create_clock -name clk_core -period $core_period [get_ports clk_core]

# clk_axi arrives on its own pin from the chip's divider, in phase with clk_core there.
create_generated_clock -name clk_axi -source [get_ports clk_core] -divide_by 2 [get_ports clk_axi]

create_clock -name clk_seed -period $seed_period [get_ports clk_seed]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# uncertainty
set_clock_uncertainty -setup 26 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The chip's divider may deliver clk_axi up to 20 ps early or late against clk_core, so paths between
# the two carry that skew on top of the setup and hold uncertainty, in both directions.
set_clock_uncertainty -setup [expr {26 + 20}] -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -setup [expr {26 + 20}] -from [get_clocks clk_axi] -to [get_clocks clk_core]
set_clock_uncertainty -hold [expr {8 + 20}] -from [get_clocks clk_core] -to [get_clocks clk_axi]
set_clock_uncertainty -hold [expr {8 + 20}] -from [get_clocks clk_axi] -to [get_clocks clk_core]
