source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock [at_mean_arrival clk_axi]
set seed_clock [at_mean_arrival clk_seed]

# Every port is timed at half the tester period against the clock of its interface.
set core_inputs [get_ports {trk_valid trk_last trk_keep* trk_event* trk_data* scan_en}]
set core_outputs [get_ports {trk_ready dec_*}]
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] $core_inputs
set_input_delay {*}$core_clock -min 0 $core_inputs
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] $core_outputs
set_output_delay {*}$core_clock -min 0 $core_outputs

set seed_inputs [get_ports {seed_valid seed_keep seed_last seed_event* seed_data*}]
set_input_delay {*}$seed_clock -max [expr {$seed_period / 2}] $seed_inputs
set_input_delay {*}$seed_clock -min 0 $seed_inputs
set_output_delay {*}$seed_clock -max [expr {$seed_period / 2}] [get_ports seed_ready]
set_output_delay {*}$seed_clock -min 0 [get_ports seed_ready]

set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_clock -max [expr {$axi_period / 2}] $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max [expr {$axi_period / 2}] $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# scan chains, each against its own domain's tester clock: chain 0 is the seed link's, the last the AXI slave's
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
for {set chain 0} {$chain <= $last_chain} {incr chain} {
  if {$chain == 0} {
    set clock $seed_clock
  } elseif {$chain == $last_chain} {
    set clock $axi_clock
  } else {
    set clock $core_clock
  }
  set_input_delay {*}$clock -max [expr {$core_period / 2}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max [expr {$core_period / 2}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}
