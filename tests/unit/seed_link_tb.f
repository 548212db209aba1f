rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/seed_link.sv
+incdir+tests/unit
tests/unit/seed_link_tb.sv
