rtl/clock_gate.sv
rtl/regfile_32x46.sv
rtl/bundle_memory.sv
rtl/fit_schedule.sv
rtl/fit_crossbar.sv
rtl/fit_engine.sv
rtl/pair_selector.sv
rtl/cone_gather.sv
rtl/macro_models/fakeregfile_32x46.v
tests/unit/back_tb.sv
