# Global routing is bound by horizontal demand: the strip's buses run east to west on M4 and M6,
# over the macros, which block M1 to M4, on M6 alone, and through the 2 um gaps between the lane
# tables. The horizontal layers keep their full capacity. The vertical ones, at a third of their
# load, keep some room for pin access.
set layer_adjustments {M2 0.0 M3 0.2 M4 0.0 M5 0.1 M6 0.0 M7 0.1}

# M5 keep-out along the SRAM pin edges, inside and outside the macro
set pin_keepout_layer M5
set pin_keepout_inside 0.1
set pin_keepout_outside 0.012

# Fillers only, since decap after routing can break spacing to the wires. Each gap takes the flavour
# of its neighbours' implant.
set fill_cells {}
foreach flavour {R L SL} { lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour }

# options of the slew, load and fanout repair on the global routes, and whether it lifts the scan
# enable's case analysis, as placement does, so that the enable's nets are repaired on the routes too
set route_repair_design_options {}
set route_repair_scan_enable 0

# hold repair on the global routes
set route_hold_margin $hold_margin
set route_hold_options {}

# After detailed routing, cells with setup slack beyond the margin may take a slower threshold voltage
# of the same footprint, timed on extracted wires (0: off).
set route_recover_power 0
set route_recover_margin 0
set route_recover_levels {200 120 80 50 30}

# Hold cells whose paths keep hold_eco_margin ps without them come out after detailed routing, and ends
# that then miss are mended to hold_eco_mend_margin (route_hold_eco 0: off).
set route_hold_eco 0
set hold_eco_margin 5
set hold_eco_mend_margin 2
set hold_eco_batch 128
set hold_eco_smallest_batch 8

# hold margin of a last mend on extracted wires after detailed routing (0: none), the buffer it puts
# in front of each end within it, and the setup slack that an end must have to take one
set route_hold_mend 0
set route_hold_mend_buffer BUFx2_ASAP7_75t_R
set route_hold_mend_setup 40
