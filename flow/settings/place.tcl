set place_density 0.68

# SLVT is kept for the capped swap after repair.
set extra_dont_use {*_ASAP7_75t_SL}

set setup_margin 0.0
set slvt_limit 0.25
set slvt_batch 400
set slvt_paths 2000

# cells whose every pin keeps this much setup slack go back to their own flavour
set recovery_slack 25.0

# Setup repair at placement may give slack beyond a margin to area and power (0: off).
set place_spend_slack 0
set place_spend_margin 0

# Inputs whose loads lie farther from the pin get a buffer beside it, which repair keeps (0: none).
set input_buffer_distance 0
set input_buffer BUFx4_ASAP7_75t_R

# functional value of the scan enable
set scan_enable scan_en
set scan_enable_value 0

# Spare cells for metal-only changes: a group of one cell of each kind below and a tie cell holding
# their inputs, on a lattice of spare_pitch by spare_row_pitch um over the rows (spare_pitch 0: none).
# The kit has no multiplexer, so the AO22 with the group's inverter on the select serves as one.
set spare_pitch 0
set spare_row_pitch 0
set spare_prefix spare_
set spare_cells {
  flop DFFHQNx1_ASAP7_75t_R
  nand NAND2x1_ASAP7_75t_R
  nor NOR2x1_ASAP7_75t_R
  inverter INVx1_ASAP7_75t_R
  buffer BUFx2_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R
  and_or AO22x1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
