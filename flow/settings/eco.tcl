# new cells start at the mean of what they join, refined this many times
set placement_rounds 8

# how far legalisation may take a new cell, in microns
set max_displacement {40 10}

# a cell that drives a release 1.0 register counts its register this many times
set drive_weight 6

# Repair aims above zero by what global-route wires missed against extraction on the 1.0 route stage.
# SLVT is open to the new cells, since the old paths that they lengthen keep their own cells.
set eco_setup_margin 15
set eco_extra_dont_use {}
