source flow/settings/common.tcl
source [settings_file pdn.tcl]
set_thread_count $threads

read_views
read_db $pnr_dir/1_floorplan.odb

# supplies
add_global_connection -net $supply_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $supply_net -ground $ground_net

# The grid builder wants the first strap layer above the rails to cross them. M8 and M9 carry no
# signals, so their directions are swapped while the grid is built: M8 straps run north to south.
set tech [ord::get_db_tech]
[$tech findLayer M8] setDirection VERTICAL
[$tech findLayer M9] setDirection HORIZONTAL

# rails, M8 and M9 straps, stacks from M8 down to the rails
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset $m8_strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M8} -cut_pitch $stack_cut_pitch -min_width_layers $stack_thin_layers
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $stack_cut_pitch

# macros: stacks from the M8 straps to their M4 supply pins
set macro_cells [join [lmap master $macro_masters { string cat ^ $master $ }] |]
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_cells \
  -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
add_pdn_connect -grid macros -layers {M4 M8} -cut_pitch $stack_cut_pitch

pdngen -failed_via_report $pnr_dir/2_pdn_failed_vias.rpt
[$tech findLayer M8] setDirection HORIZONTAL
[$tech findLayer M9] setDirection VERTICAL
foreach net [list $supply_net $ground_net] {
  check_power_grid -net $net -floorplanning
}

save_stage 2_pdn
