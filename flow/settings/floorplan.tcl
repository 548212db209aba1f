set unit_report $::env(PNR_UNIT_REPORT)
# the outline fixed at RTL freeze (Floorplan, Outline)
set die_size {350.838 92.880}
set core_margin 2.16

# Every plain flop becomes a scan flop after the floorplan, so the outline counts the scan twin's area.
set plain_flop DFFHQNx1_ASAP7_75t_R
set scan_flop SDFHx1_ASAP7_75t_R

# regions west to east, with the units that each holds
set regions {
  seed_end {^u_seed_link$}
  lanes_01 {{^g_lane\[[01]\]\.u_track_lane$}}
  centre {}
  lanes_23 {{^g_lane\[[23]\]\.u_track_lane$}}
  axi_end {^u_axi_lite_slave$ ^u_register_file$ ^u_table_loader$}
}
set default_region centre

# east edges of the regions in die coordinates, or empty to size each region from its units
set region_ends {}

# units above the bundle row in the centre, the rest lie below it
set centre_north_units {^u_(track_buffer|cone_gather)$}

# macros: pin channel, keep-out and origin grid
set channel_width 8.64
set macro_halo 0.54
set macro_pin_grid 2.16

# channels keep room for input flops and hold buffers
set channel_density 60

# rows and taps
set row_min_width 1.08
set tap_pitch 40.0

# pins, edge by edge
set pin_order_file flow/settings/pin_order.tsv
