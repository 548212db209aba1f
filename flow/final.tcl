source flow/settings/common.tcl
source [settings_file corners.tcl]
source [settings_file cts.tcl]
source [settings_file route.tcl]
source flow/report.tcl
set_thread_count $threads

read_corner_views
read_db $pnr_dir/8_route.odb
source $platform/setRC.tcl

# hand-off views, written before extraction
set physical [read_list [file join [file dirname $approved_file] physical.txt]]
save_stage 9_final
write_def $pnr_dir/final.def
write_verilog -remove_cells $physical $pnr_dir/final.v

# timing on extracted wires, the same parasitics at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {[info exists final_signoff_extraction] && $final_signoff_extraction} {
  # The router's extraction gives other capacitances than sign-off's, and on release 1.3's layout
  # its setup at SS read 11.5 ps better on sign-off's worst path. The routed DEF is extracted again
  # in OpenROAD with the rules and via resistances that sign-off takes.
  set ::env(EXTRACT_DEF) $pnr_dir/final.def
  set ::env(EXTRACT_SPEF) $pnr_dir/final.spef
  exec openroad -no_splash -no_init -threads 1 -exit scripts/extract_parasitics.tcl >& $pnr_dir/final_extraction.log
} else {
  write_spef $pnr_dir/final.spef
}
foreach corner [dict keys $corners] { read_spef -corner $corner $pnr_dir/final.spef }

# The port delays count from the registers' mean arrival on these wires.
set ::clock_tree_built 1
read_sdc $sdc_file
stage_report 9_final {}
report_clock_min_period
report_design_area
