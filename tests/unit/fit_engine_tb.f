rtl/clock_gate.sv
rtl/fit_engine.sv
tests/unit/fit_engine_tb.sv
