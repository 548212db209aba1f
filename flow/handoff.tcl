source flow/settings/common.tcl
source [settings_file corners.tcl]
set_thread_count $threads

# One corner a session: with both loaded, the fast view would take the slow clock-to-output.
set tag $::env(HANDOFF_CORNER)
set out $::env(HANDOFF_DIR)
set cell [expr {[info exists ::env(HANDOFF_CELL_NAME)] ? $::env(HANDOFF_CELL_NAME) : $design}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach liberty [corner_liberty $tag] { read_liberty $liberty }
read_db $pnr_dir/9_final.odb
read_spef $pnr_dir/final.spef

# The constraints of func without the driving cells, which the chip top sets for itself.
set ::clock_tree_built 1
source $::env(HANDOFF_CLOCKS_SDC)
set_case_analysis 0 [get_ports scan_en]
set_load 10 [all_outputs]
source constraints/derates.sdc
source constraints/ports_func.sdc
source constraints/crossings.sdc

# The abstract takes the routed block's own name, and make renames its macro where the set's cell differs.
write_timing_model -library_name ${cell}_$tag -cell_name $cell $out/${cell}_$tag.lib
if {$tag eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $out/$cell.lef
}
