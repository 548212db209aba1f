# core clock, reaching the veto logic ungated and through the decision counters' gate
create_clock -name clk_core -period 869.5 [get_ports {clk counter_clk}]

# Every input leaves a release 1.0 register, and the old data inputs arrive late through that
# release's logic, so they get most of the period.
set_input_delay 120 -clock clk_core [get_ports {*_n core_in_reset axi_in_reset}]
set_input_delay 600 -clock clk_core [get_ports {*_old*}]
set_output_delay 80 -clock clk_core [all_outputs]
