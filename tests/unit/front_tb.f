rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/regfile_128x64.sv
rtl/track_lane.sv
rtl/track_buffer.sv
rtl/axi_lite_slave.sv
rtl/register_file.sv
rtl/table_loader.sv
tests/unit/track_model_pkg.sv
tests/unit/front_tb.sv
