source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]
set axi_clock [at_mean_arrival clk_axi]
set seed_clock [at_mean_arrival clk_seed]

# track input
set track_inputs [get_ports {trk_valid trk_last trk_keep* trk_event* trk_data*}]
set_input_delay {*}$core_clock -max 350 $track_inputs
set_input_delay {*}$core_clock -min 0 $track_inputs
set_output_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports trk_ready]
set_output_delay {*}$core_clock -min 0 [get_ports trk_ready]

# decision output
set_output_delay {*}$core_clock -max 390 [get_ports dec_*]
set_output_delay {*}$core_clock -min 0 [get_ports dec_*]

# seed link
set seed_inputs [get_ports {seed_valid seed_keep seed_last seed_event* seed_data*}]
set_input_delay {*}$seed_clock -max 640 $seed_inputs
set_input_delay {*}$seed_clock -min 0 $seed_inputs
set_output_delay {*}$seed_clock -max [expr {$seed_period / 2}] [get_ports seed_ready]
set_output_delay {*}$seed_clock -min 0 [get_ports seed_ready]

# axi4-lite
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$axi_clock -max 955 $axi_inputs
set_input_delay {*}$axi_clock -min 0 $axi_inputs
set_output_delay {*}$axi_clock -max 955 $axi_outputs
set_output_delay {*}$axi_clock -min 0 $axi_outputs

# scan
# Chain 0 is the seed link's and the last chain the AXI slave's, as the stitch assigns them, so each
# scan port is timed against its own chain's clock.
set last_chain [expr {[llength [get_ports scan_in*]] - 1}]
set_input_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
foreach {chain clock period} [list 0 $seed_clock $seed_period $last_chain $axi_clock $axi_period] {
  set_input_delay {*}$clock -max [expr {$period / 2}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max [expr {$period / 2}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}
for {set chain 1} {$chain < $last_chain} {incr chain} {
  set_input_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$core_clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$core_clock -max [expr {$core_period / 2}] [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$core_clock -min 0 [get_ports "scan_out\[$chain\]"]
}
