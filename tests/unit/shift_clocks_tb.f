-f rtl/filelist.f
-f rtl/sim_models.f
+incdir+tests/unit
tests/unit/shift_clocks_tb.sv
