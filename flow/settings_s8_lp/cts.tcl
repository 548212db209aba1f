source flow/settings_s8/cts.tcl

# Each input tried while balancing costs a timing update of the whole block, about 0.65 s, and the
# clock stage of release 1.2 tried some 900. Only the three whose drivers' arrivals come closest to
# the need are timed.
set balance_timed_inputs 3

# hops of a chain join flops of one clock net
set scan_restitch 1
