-f rtl/filelist.f
-f rtl/sim_models.f
+incdir+tests/unit
tests/unit/decision_hold_tb.sv
