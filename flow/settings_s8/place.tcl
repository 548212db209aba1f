source flow/settings/place.tcl

# In R12 and R14 axi_wdata[2] drove 18 fF of wire to a repair buffer over 100 um away, and the timing
# views missed flat timing there by 7.0 and 8.4 ps.
set input_buffer_distance 20
