source flow/settings/common.tcl
source [settings_file corners.tcl]
source [settings_file place.tcl]
source [settings_file cts.tcl]
source [settings_file route.tcl]
source flow/report.tcl
source $::env(PNR_HOOKS)
set_thread_count $threads

read_corner_views
read_db $pnr_dir/7_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use [concat [read_list $dont_use_file] $extra_dont_use]
set block [ord::get_db_block]
proc dbu {microns} { expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])} }

# The SRAMs' M4 pins end 24 nm short of their own supply stripes. A V4 dropped onto a pin lands its
# M4 enclosure within spacing of a stripe end, so M5 is kept off a strip along every pin edge and
# the pins are reached by short M4 stubs into the channel.
set keepout_layer [[ord::get_db_tech] findLayer $pin_keepout_layer]
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] in {R0 MX}} {
    set x0 [expr {[$box xMin] - [dbu $pin_keepout_outside]}]
    set x1 [expr {[$box xMin] + [dbu $pin_keepout_inside]}]
  } else {
    set x0 [expr {[$box xMax] - [dbu $pin_keepout_inside]}]
    set x1 [expr {[$box xMax] + [dbu $pin_keepout_outside]}]
  }
  lappend keepouts [odb::dbObstruction_create $block $keepout_layer $x0 [$box yMin] $x1 [$box yMax]]
}

# Threshold swaps keep each cell's footprint, so the routes stand.
proc recover_power_routed {} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $::pnr_dir/8_route_recover.spef
  foreach corner [dict keys $::corners] { read_spef -corner $corner $::pnr_dir/8_route_recover.spef }
  uplevel #0 {source flow/vt_recover.tcl}
}

# Any overflow stops the stage, and the congestion report names the crowded places.
proc route_globally {args} {
  set report $::pnr_dir/8_route_congestion.rpt
  file delete $report
  set overflow [global_route_overflow {*}$args -congestion_report_file $report]
  if {$overflow > 0 || [file exists $report]} {
    error "global routing leaves $overflow tracks of overflow, see $report"
  }
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
route_globally -verbose
report_wire_length -summary -global_route

# repair on global-route wires
estimate_parasitics -global_routing
set before_repair [llength [$block getInsts]]
if {$route_repair_scan_enable} { unset_case_analysis [get_ports $scan_enable] }
repair_design {*}$route_repair_design_options
if {$route_repair_scan_enable} { set_case_analysis $scan_enable_value [get_ports $scan_enable] }
global_route -start_incremental
detailed_placement
route_globally -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $route_hold_margin {*}$route_hold_options
global_route -start_incremental
detailed_placement
route_globally -end_incremental
set repair_cells [expr {[llength [$block getInsts]] - $before_repair}]

# The kit's LEF has no antenna rules, so a violation here means a changed LEF.
set antennas [check_antennas -report_file $pnr_dir/8_route_antenna.rpt]
if {$antennas > 0} { error "$antennas antenna violations, see $pnr_dir/8_route_antenna.rpt" }

detailed_route -output_drc $pnr_dir/8_route_drc.rpt -verbose 1
set drc 0
if {[file exists $pnr_dir/8_route_drc.rpt]} {
  set handle [open $pnr_dir/8_route_drc.rpt]
  set drc [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

if {$route_recover_power > 0} { recover_power_routed }
if {$route_hold_eco} {
  source flow/hold_eco.tcl
  set handle [open $pnr_dir/8_route_eco_drc.rpt]
  set drc [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}

# Hold is mended once more, for ends that the repair on global routes left within the gap between the
# flow's timing and sign-off's. The wires are extracted as the final stage extracts them, with the
# cuts' resistance, and each such end gets one buffer in front of its pin. Hold repair itself took 1,776
# cells on release 1.5 for 5 ends within a margin of 3 ps, since it aims past the margin on routed wires.
if {$route_hold_mend > 0} {
  write_def $pnr_dir/8_route_mend.def
  set ::env(EXTRACT_DEF) $pnr_dir/8_route_mend.def
  set ::env(EXTRACT_SPEF) $pnr_dir/8_route_mend.spef
  exec openroad -no_splash -no_init -threads 1 -exit scripts/extract_parasitics.tcl >& $pnr_dir/8_route_mend_extraction.log
  foreach corner [dict keys $corners] { read_spef -corner $corner $pnr_dir/8_route_mend.spef }

  set units [$block getDbUnitsPerMicron]
  set mended {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $route_hold_mend -group_path_count 1000 -endpoint_path_count 1] {
    set pin [$path_end pin]
    if {[$pin is_top_level_port]} continue
    set name [get_full_name $pin]
    set setup [get_property $pin slack_max]
    if {$setup < $route_hold_mend_setup} {
      set hold [expr {[$path_end slack] * 1e12}]
      if {$hold < 0} { error [format "hold mend: %s misses hold by %.1f ps and has only %.1f ps of setup" $name [expr {-$hold}] $setup] }
      puts [format "hold mend: %s left, %.1f ps of hold and %.1f ps of setup" $name $hold $setup]
      continue
    }
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] - x y
    insert_buffer -buffer_cell $route_hold_mend_buffer -load_pins [get_pins $name] \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] -buffer_name hold_mend -net_name hold_mend
    lappend mended $name
  }
  puts "hold mend: [llength $mended] ends within $route_hold_mend ps at FF buffered: [join $mended {, }]"
  if {[llength $mended]} {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    detailed_route -output_drc $pnr_dir/8_route_mend_drc.rpt -verbose 1
    set handle [open $pnr_dir/8_route_mend_drc.rpt]
    set drc [regexp -all -line {^\s*violation type} [read $handle]]
    close $handle
    incr repair_cells [llength $mended]
  }
}

filler_placement $fill_cells
global_connect
check_placement

# The keep-outs served the router alone. Extraction drops the router's patches, so the database is
# written first, and checked as it stands.
foreach keepout $keepouts { odb::dbObstruction_destroy $keepout }
save_stage 8_route
drt::check_drc -output_file $pnr_dir/8_route_check.rpt
set handle [open $pnr_dir/8_route_check.rpt]
set drc_check [regexp -all -line {^\s*violation type} [read $handle]]
close $handle

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $pnr_dir/8_route.spef
foreach corner [dict keys $corners] { read_spef -corner $corner $pnr_dir/8_route.spef }

# The port delays count from the registers' mean arrival on these wires.
read_sdc $sdc_file
stage_report 8_route [dict create overflow 0 repair_cells $repair_cells antennas $antennas drc_router $drc drc_check $drc_check]
