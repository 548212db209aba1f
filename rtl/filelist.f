rtl/synchronizer.sv
rtl/reset_synchronizer.sv
rtl/clock_gate.sv
rtl/sram_256x32.sv
rtl/sram_256x64.sv
rtl/regfile_128x64.sv
rtl/regfile_32x46.sv
rtl/track_lane.sv
rtl/track_buffer.sv
rtl/seed_link.sv
rtl/axi_lite_slave.sv
rtl/register_file.sv
rtl/table_loader.sv
rtl/bundle_memory.sv
rtl/cone_gather.sv
rtl/fit_schedule.sv
rtl/fit_crossbar.sv
rtl/fit_engine.sv
rtl/pair_selector.sv
rtl/vertex_selector.sv
