source flow/settings/common.tcl
source [settings_file place.tcl]
set_thread_count $threads

# An input whose loads lie farther from its pin than input_buffer_distance gets a buffer beside the
# pin, and repair keeps the short net between them. A timing view lumps the net at a pin into one
# capacitance, which cannot stand for a long wire.
proc buffer_far_inputs {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set limit [expr {$::input_buffer_distance * $units}]
  set master [[ord::get_db] findMaster $::input_buffer]
  if {$master eq "NULL"} { error "no LEF view of $::input_buffer" }
  set core [$block getCoreArea]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend clock_ports [get_full_name $pin] }
  }
  set count 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in $clock_ports || $net eq "NULL"} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    lassign [$bterm getFirstPinLocation] - pin_x pin_y
    set far 0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] - x y
      if {abs($x - $pin_x) + abs($y - $pin_y) > $limit} { set far 1 }
    }
    if {!$far} continue
    set inst [odb::dbInst_create $block $master input_pin_$count]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set load_net [odb::dbNet_create $block input_pin_${count}_net]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $load_net
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $load_net
    $net setDoNotTouch 1
    incr count
  }
  puts "place: $count inputs buffered at their pins"
}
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
  if {$spare_pitch > 0} { source flow/spare_cells.tcl }
  estimate_parasitics -placement

  # Case analysis would hide the scan enable's loads from repair, so it is lifted while the nets are buffered.
  unset_case_analysis [get_ports $scan_enable]

  # Every port that switches gets its own buffer, even where its register sits right at the pin.
  buffer_ports -inputs -outputs
  if {$input_buffer_distance > 0} { buffer_far_inputs }
  repair_design
  set_case_analysis $scan_enable_value [get_ports $scan_enable]
  detailed_placement

  estimate_parasitics -placement
  if {$place_spend_slack} {
    set_opt_config -spend_slack 1
    repair_timing -setup -setup_margin $place_spend_margin
    set_opt_config -spend_slack 0
  } else {
    repair_timing -setup -setup_margin $setup_margin
  }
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
