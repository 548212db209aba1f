source flow/settings/common.tcl
source [settings_file place.tcl]
set_thread_count $threads
set step $::env(PNR_PLACE_STEP)

read_views
read_db $pnr_dir/[expr {$step eq "global" ? "3_scan_swap" : "5_scan_stitch"}].odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat [read_list $dont_use_file] $extra_dont_use]

if {$step eq "global"} {
  global_placement -timing_driven -density $place_density

  # The channels' partial blockages kept logic out while it spread. Legalisation and repair may use them now.
  set block [ord::get_db_block]
  foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
  }
  save_stage 4_place_global
} else {
  estimate_parasitics -placement

  # Case analysis would hide the scan enable's loads from repair, so it is lifted while the nets are buffered.
  unset_case_analysis [get_ports $scan_enable]

  # Every port that switches gets its own buffer, even where its register sits right at the pin.
  buffer_ports -inputs -outputs
  repair_design
  set_case_analysis $scan_enable_value [get_ports $scan_enable]
  detailed_placement

  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement

  estimate_parasitics -placement
  source flow/slvt_swap.tcl
  detailed_placement
  global_connect
  check_placement

  # reports
  estimate_parasitics -placement
  set report [open $pnr_dir/6_place_timing.rpt w]
  puts $report "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
  puts $report "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"

  # functional paths alone, beside the full figure
  set inputs [lsearch -all -inline -not -glob [lmap port [all_inputs] { get_full_name $port }] scan_in*]
  set outputs [lsearch -all -inline -not -glob [lmap port [all_outputs] { get_full_name $port }] scan_out*]
  set starts [concat [all_registers -clock_pins] [get_ports $inputs]]
  set ends [concat [all_registers -data_pins] [get_ports $outputs]]
  set worst [lindex [find_timing_paths -path_delay max -from $starts -to $ends -group_path_count 1 -sort_by_slack] 0]
  puts $report "wns without scan ports [sta::format_time [$worst slack] 1]"
  close $report
  report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew fanout} -digits 1 >> $pnr_dir/6_place_timing.rpt
  report_checks -path_delay max -from $starts -to $ends -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -fields {capacitance slew fanout} -digits 1 >> $pnr_dir/6_place_timing.rpt
  report_design_area
  save_stage 6_place
  write_verilog -remove_cells $tap_master $pnr_dir/6_place.v
}
