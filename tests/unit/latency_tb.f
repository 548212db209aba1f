-f rtl/filelist.f
-f rtl/sim_models.f
tests/unit/latency_tb.sv
