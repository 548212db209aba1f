rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/seed_link.sv
tests/unit/seed_link_tb.sv
