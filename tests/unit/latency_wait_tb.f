-f rtl/filelist.f
-f rtl/sim_models.f
+incdir+tests/unit
tests/unit/latency_wait_tb.sv
