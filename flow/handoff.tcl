source flow/settings/common.tcl
source [settings_file corners.tcl]
set_thread_count $threads

# One corner a session: with both loaded, the fast view would take the slow clock-to-output.
set tag $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach liberty [corner_liberty $tag] { read_liberty $liberty }
read_db $pnr_dir/9_final.odb
read_spef $pnr_dir/final.spef

# The constraints of func without the driving cells, which the chip top sets for itself.
set ::clock_tree_built 1
source constraints/clocks_func.sdc
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
source constraints/derates.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc

write_timing_model -library_name vertex_selector_$tag $out/vertex_selector_$tag.lib
if {$tag eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/vertex_selector.lef
}
